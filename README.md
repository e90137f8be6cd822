# Lairg-SPD

Lairg-SPD is the IPsec security policy lookup slice of a line-card crypto
ASIC. It takes a 320-bit key every two cycles, walks a decision tree of a
root stage and six levels, compares up to eight rules on a four-lane rule
scanner, reads the winning policy and returns a 56-bit result exactly 23
cycles later. Tables are written over the line card's 100 MHz register ring.
The block is one flat level, `lairg_spd`, in ASAP7 at 1.0 GHz, with 19 SRAM
macros. It is not signed off.

![Routed block: tree banks at the west, the three pairs of rule columns, the policy table at the east](runs/lairg_spd_route.png)

## Targets and results

Figures are from the run named in each row (records in `runs/`):
`signoff_02` is the whole sign-off run of commit 2dc3346 on the layout that
`make signoff` built (`route_04` with its last ECO stage), `place_03` the
placement of commit 414e6d3 and `synth_01` the trial synthesis. Every
timing, power and drop figure rests on the kit's typical-only SRAM views
with a 10% derate, so those figures are estimates. The block is not signed
off: `signoff_02` failed the DRC deck and the VSS drop, and
`signoff/pending` lists every open item. The RTL is frozen at commit
9f15eeb (`runs/rtl_freeze.rst`).

| target | specification | measured | run | status |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0 GHz, 30 ps setup uncertainty | setup slack +0.7 ps at SS, func and shift | signoff_02 | met (estimate) |
| hold at SS and FF | 8 ps uncertainty | hold slack +2.2 ps at SS, +0.09 ps at FF | signoff_02 | met (estimate), thin margin listed |
| clock skew goal | 30 ps | clk 386 to 442 ps at SS (56 ps), 227 to 268 ps at FF (42 ps) | signoff_02 | miss |
| ring clock | 100 MHz, 300 ps uncertainty | within the slack above | signoff_02 | met |
| scan shift | 100 MHz, 16 chains | 15 chains of 431 or 432 clk flops, 1 of 75 ring_clk flops; shift mode timed, shift simulation through all chains passed | signoff_02 | met |
| latency | fixed, at most 24 | 23 in every result, on RTL and netlists | signoff_02 | met |
| throughput | one key every two cycles | 2.0 cycles per key, sustained | signoff_02 | met |
| coverage | 90% of lines and branches | 100% and 100% | signoff_02 | met |
| mutants | 85% of 30, 70% of 20 in control | 96.7% and 100% | signoff_02 | met |
| outline | twice as wide as tall | 344 x 172 um die, 342 x 170 um core | signoff_02 | met |
| starting utilization | 53% | 49.5% placed, 50.7% routed | place_03, signoff_02 | miss: the netlist is smaller than planned |
| cells | about 48,000 | 22,233 at synthesis, 31,267 routed | signoff_02 | below plan |
| SRAM macros | at most 24, no withdrawn shape | 19; no 256x256 in any hand-off view | signoff_02 | met |
| Vt mix | SLVT at most 35% of cells | 0.4% | signoff_02 | met |
| static IR drop | at most 2% per rail, 2 mW per macro | VDD within 2%, VSS 2.36% (bump sites on a 50 um grid) | signoff_02 | miss on VSS |
| routing | signals M1 to M7, power M8 and M9 | no router marker, no open or short; deck: 476 M4.S.2 and 260 M4.W.5 markers at the SRAM pins | signoff_02 | miss (DRC) |
| west, east, north port budgets | 400, 450, 520 ps, 4.5 ns | constrained and met in the sign-off timing | signoff_02 | met |
| power | workload at 1 GHz | 110.5 mW, 91.8 mW of it in the SRAMs | signoff_02 | estimate |

## Memory map

The withdrawn 256x256 shape is referenced nowhere. The rule memory was
rebanked onto the 256x128 shape at the same 256-word depth and one-cycle
read, so the latency is unchanged.

| table | macro | count | organization |
|---|---|---|---|
| root | flip-flops | 16 x 29 | one root node for each policy instance, the 29 bits a node uses |
| tree levels 1 to 6 | `fakeram_256x64` | 6 | one bank for each level, 256 nodes of 64 bits |
| rules, part A | `fakeram_256x128` | 4 | `rule_a[0..3]`: source prefix of lane 0 to 3 |
| rules, part B | `fakeram_256x128` | 4 | `rule_b[0..3]`: destination prefix of lane 0 to 3 |
| rules, part C | `fakeram_256x128` | 4 | `rule_c[0..3]`: lengths, port ranges, protocol, policy index, valid (101 of 128 bits) |
| policy | `fakeram7_2048x39` | 1 | 2,048 entries, 2032 to 2047 the instance defaults |

Rule slot s is word s/4, lane s mod 4, and one word of 1,536 bits is read
from the 12 rule macros at one address. That makes 19 macros in the block,
against a limit of 24. No other shape that the release lists fits: 64x256
would need 24 rule macros at a quarter of the depth, and 256x32 would need
48. The project's own simulation model of each shape has the LEF's pins and
an overwriting write, since the kit's models OR a write into the old word.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the flow through global placement with the floorplan check, the
sign-off command's lock, design, bench, coverage and mutant checks, the
four-state simulation, and the sign-off command's early check on the placed
database. `make signoff` rebuilds every result from a clean checkout to GDS
and the hand-off views, then runs the whole sign-off and the project's own
checks (scan shift, four-state, SLVT share, floorplan, clock tree, withdrawn
shape).

Tools that the project needs, all installed on the build machine: the
`signoff` command (the project's sign-off), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make, Tcl and Python 3,
and the ASAP7 platform of OpenROAD-flow-scripts. `flow/setup_release.sh`
copies the platform under `build/` without the withdrawn shape.

`build/` is a link to a folder under `/var/cache`, made by hand and never
committed.

## Documents

- `doc/specification.rst`: the function, formats, pipeline, resets,
  floorplan, clocking, sizes and margins
- `doc/interface.rst`: ports, ring frames and every outcome at the ports
- `doc/design_review.rst`: the review findings and the runs that cover them
- `runs/`: the table of runs and a record of each run that decided something
- `signoff/pending`: every open item with its figure
