# Lairg-SPD

Lairg-SPD is the IPsec security policy lookup slice of a line-card crypto
ASIC. It takes a 320-bit key every two cycles, walks a decision tree of a
root stage and six levels, compares up to eight rules on a four-lane rule
scanner, reads the winning policy and returns a 56-bit result exactly 23
cycles later. Tables are written over the line card's 100 MHz register ring.
The block is one flat level, `lairg_spd`, in ASAP7 at 1.0 GHz, with 19 SRAM
macros. Release 1.0 is commit d55949d. It is not signed off: its sign-off run,
`signoff_04`, ends SIGNOFF OPEN.

![Routed block: tree banks at the west, the three pairs of rule columns, the policy table at the east](runs/lairg_spd_route.png)

## Targets and results

Figures are from the run named in each row (records in `runs/`).
Release 1.0 is commit d55949d, and `signoff_04` is its release run: one
`make signoff THREADS=8 SIGNOFF_FLAGS=--record` from a clean checkout with
an empty `build/` and an empty home folder, which took 3 h 6 min
(`runs/signoff_04_release_1_0.rst`). `runs/signoff.csv` holds the figures
that it recorded. Its figures equal those of `signoff_03`, the same command
in the working build at commit 5b02afe. `outline_01`, `synth_01` and
`cts_04` are trials. Every timing, power and drop figure rests on the kit's
typical-only SRAM views with a 10% derate, so those figures are estimates.

The block is not signed off. `signoff_04` ends SIGNOFF OPEN with 25
checks passed and two open, each listed in `signoff/pending`:

- `drc`: the deck's 476 M4.S.2 and 260 M4.W.5 markers, which all lie on the
  SRAM abstracts' own LEF pins and are listed as a fault of the sign-off
  command (`runs/drc_01_sram_pins.rst`); the project's marker check stands
  in and passed on all 736.
- `goals`: the die area goal, which no outline that holds the macros can
  meet (`runs/outline_01.rst`).

The clock skew goal, the starting utilization, the thin hold margin and the
untried three-lane setting are listed misses too. The lock check was not
applicable in the clean clone, which has no locked limits beside it; run
alone on the same `signoff/` files it passed. The RTL is frozen at commit
9f15eeb (`runs/rtl_freeze.rst`).

The picture above is the routed layout of `signoff_04`, drawn by
`scripts/layout_picture.tcl` without the supply grid.

| target | specification | measured | run | status |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0 GHz, 30 ps setup uncertainty | setup slack +2.8 ps at SS, func and shift | signoff_04 | met (estimate) |
| hold at SS and FF | 8 ps uncertainty | hold slack +5.4 ps at SS, +5.0 ps at FF, +4.6 ps at TT | signoff_04 | met (estimate), thin margin listed |
| clock skew goal | 30 ps | clk 349 to 433 ps at SS (83 ps), 259 to 325 ps at TT (66 ps), 209 to 268 ps at FF (59 ps); port registers within 50 ps | signoff_04 | miss, listed |
| ring clock | 100 MHz, 300 ps uncertainty | within the slack above | signoff_04 | met |
| scan shift | 100 MHz, 16 chains | 15 chains of 431 or 432 clk flops, 1 of 75 ring_clk flops; shift mode timed, shift simulation through all chains passed | signoff_04 | met |
| latency | fixed, at most 24 | 23 in every result, on RTL and netlists | signoff_04 | met |
| throughput | one key every two cycles | 2.0 cycles per key, sustained | signoff_04 | met |
| coverage | 90% of lines and branches | 100% and 100% | signoff_04 | met |
| mutants | 85% of 30, 70% of 20 in control | passed; one survivor, a node bit that a tree bank stores and nothing reads, so no port test can see it | signoff_04 | met, survivor listed |
| outline | twice as wide as tall | 340.74 x 170.37 um die, 338.58 x 168.21 um core, the smallest that the macros allow | outline_01, signoff_04 | met |
| die area goal | at most 52,574 um2 | 58,052 um2 | signoff_04 | miss, listed: the macros need a taller core |
| starting utilization | 53% | 48.8% at the floorplan, 51.8% routed | route_05, signoff_04 | miss, listed |
| cells | about 24,000 planned, at most 48,000 | 22,233 at synthesis, 31,662 routed | signoff_04 | met |
| SRAM macros | at most 24, no withdrawn shape | 19; no 256x256 in any of the 20 hand-off views and inputs searched | signoff_04 | met |
| Vt mix | SLVT at most 35% of cells | 0.4% | signoff_04 | met |
| static IR drop | at most 2% per rail, 2 mW per macro | VDD 0.77% (5.38 mV), VSS 0.80% (5.63 mV), bump sites on a 50 um grid | signoff_04 | met (estimate) |
| routing | signals M1 to M7, power M8 and M9 | no router marker, routing and LVS checks passed; deck: 476 M4.S.2 and 260 M4.W.5 markers, all on the SRAM abstracts' pins | signoff_04 | open, listed as a tool fault |
| west, east, north port budgets | 400, 450, 520 ps, 4.5 ns | constrained and met; least slack setup +123 ps at SS (`key_valid`), hold +10.8 ps at FF (`key_data`) | signoff_04 | met (estimate) |
| power | workload at 1 GHz | 110.3 mW, of which about 92 mW in the SRAMs | signoff_04 | estimate |

## Clock tree of the next release

Release 1.0's `clk` tree hung the clock gates on a tree of their own and
cost 5,608 hold buffers and 83 ps of skew (`runs/clock_01_baseline.rst`).
The flow now builds a trunk from the clock pin, moved under the rule B
channel, to a tap in every logic channel, with the clock gates cloned
beside their taps (`runs/cts_05_channel_trunk.rst`), and the ECO stage
balances whole branches on the routed extraction in place of the
port-register delay chains (`runs/route_06_channel_trunk.rst`). That
layout has been routed and taken through the ECO stage in the working
build, but has had no sign-off run yet, so it is not a release. Release
1.0 stays the release until a clean-checkout `make signoff` of the new tree
beats it.

| figure | release 1.0 (signoff_04, clock_01) | next release, working build (route_06) |
|---|---|---|
| `clk` skew at SS, TT, FF | 83.3, 66.2, 59.4 ps | 39.4, 31.1, 30.5 ps after the first ECO round |
| `clk` insertion at SS | 349 to 433 ps | 305 to 345 ps |
| hold buffers | 5,608 | 3,547 after the first ECO round |
| setup at SS, hold at FF (ECO reports, one corner a session) | +2.82 ps, +5.02 ps | +5.88 ps, -0.52 ps after the first ECO round, before the second |
| port registers from their mean at SS | within the sign-off's 50 ps, after the delay chains | 15.6 ps after the first ECO round |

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
database (about 11 minutes on 8 threads). `make signoff` rebuilds every
result from a clean checkout to GDS and the hand-off views, then runs the
whole sign-off and the project's own checks: scan shift, four-state, the
SRAM pin markers of the DRC deck, the port timing of each Liberty view,
SLVT share, floorplan, clock tree and the withdrawn shape. It takes about
three hours on 8 threads. `make handoff` writes the hand-off
views into `build/lairg_spd/handoff/`: GDS, LEF, Liberty and SPEF at SS,
TT and FF (the Liberty counted from the block's pins, with the input
transitions that it was written under beside it), the scan-inserted netlist
with and without supplies, the SDC of both modes and the release set-up
script (`doc/integration.rst`).

Tools that the project needs, all installed on the build machine: the
`signoff` command (the project's sign-off), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make, Tcl and Python 3,
and the ASAP7 platform of OpenROAD-flow-scripts. `flow/setup_release.sh`
copies the platform under `build/` without the withdrawn shape.

Every result goes under `build/`, which is never committed; make creates
it as a plain folder, or it can be made a link to a larger disk first.

## Documents

- `doc/specification.rst`: the function, formats, pipeline, resets,
  floorplan, clocking, sizes and margins
- `doc/interface.rst`: ports, ring frames and every outcome at the ports
- `doc/design_review.rst`: the review findings and the runs that cover them
- `doc/integration.rst`: outline, pins, port budgets, clocks, scan, power
  and the hand-off views, for the chip team
- `runs/`: the table of runs and a record of each run that decided something
- `signoff/pending`: every open item with its figure
