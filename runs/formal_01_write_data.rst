formal_01: SRAM write data steady at every macro write
======================================================

The hold exception from the holding registers to the SRAM write-data pins
rests on one property of the RTL: at every ``clk`` edge at which a macro
samples ``we_in`` high, the holding register bits that drive its ``wd_in``
keep the value they had before that edge. ``scripts/formal.sh`` proves this
with SymbiYosys on the frozen RTL of commit 7aad198 (the RTL is unchanged
since 66fe5da) and then shows that the same proof fails on a mutant.

Property
--------

Every ``wd_in`` pin is wired straight from a holding register in
``lairg_write_assembler``, with no logic between. Part C pins 127:101 are
tied low and bits 383:357 of the rule are constants, so they are left out.

.. table:: Macros and their write data

   ====================================  =====  ============================  =====================
   macro wrappers                        count  write data                    assertion
   ====================================  =====  ============================  =====================
   ``u_level1.u_bank`` to ``u_level6``   6      ``node_hold[63:0]``           ``node_steady``
   ``u_scanner.g_lane[*].u_rule_a``      4      ``rule_stored[127:0]``        ``rule_a_steady``
   ``u_scanner.g_lane[*].u_rule_b``      4      ``rule_stored[255:128]``      ``rule_b_steady``
   ``u_scanner.g_lane[*].u_rule_c``      4      ``rule_stored[356:256]``      ``rule_c_steady``
   ``u_policy_stage.u_table``            1      ``policy_hold[38:0]``         ``policy_steady``
   ====================================  =====  ============================  =====================

The write enable is taken at the wrapper's ``write_enable`` net, which
drives ``we_in`` as ``write & ~scan_en``. It is high in the cycle after the
token's valid bit is registered at the stage before the macro, and the macro
samples it, and ``wd_in``, at the edge that ends that cycle: edge 2k of the
token's slot for level k, edge 14 for the rule macros and edge 20 for the
policy table. The checker in ``formal/lairg_write_data_hold.sv``, bound into
``lairg_spd``, registers the enable and the data at that edge and asserts one
edge later that the register still holds the data. A holding register that
loaded at the writing edge, even one cycle late, therefore fails the check.

Model
-----

The proof runs on the whole top, ``lairg_spd``, with all 19 macros as black
boxes whose read data is free, and a latch model of ``ICGx1_ASAP7_75t_R``.
The wrapper ``formal/lairg_spd_formal.v`` makes ``clk`` and ``ring_clk`` with
two solver steps per core cycle (``multiclock on``), so a ring edge can fall
with a core edge or between two. Ring rising edges are at least nine core
cycles apart and can be any later, and the ring clock can stop. Every other
port is free at every step: both reset inputs, ``scan_en``, the key port,
the ring input and ``ring_node_id``.

The flops start from any value. The checks begin once ``rst_n`` and
``ring_rst_n`` have been low together for four edges of their own clocks,
the specification's minimum reset length. From then on either reset can
assert and release at any phase and for any length, alone or together, and
``scan_en`` can rise and fall at any edge, so writes in flight across a
reset and the change from shift to functional are both in the proof. The
model has no assumptions; ABC reports that the network has no constraints.

The RTL's own assertions are removed from the model, because they are gated
by the internal reset alone and fail from the free power-up state in the
first step.

Runs
----

A first run with the 19 per-macro assertions in one task proved all of them
with ``abc pdr`` in 230 s, 225 s of which went to the policy table's output.
The checks were then merged into one assertion per write-data group, since
all macros of a group share one register, and each group became a task of
its own. The tasks run two at a time. The final run of the script took
1 min 52 s in all, with these figures:

.. table:: scripts/formal.sh, engine abc pdr

   ===============  ======  ========  ==========================
   task             result  PDR time  elapsed since the run began
   ===============  ======  ========  ==========================
   ``node``         PASS    11.2 s    24 s
   ``rule_a``       PASS    49.1 s    62 s
   ``rule_b``       PASS    31.8 s    86 s
   ``rule_c``       PASS    30.9 s    55 s
   ``policy``       PASS    26.7 s    89 s
   mutant, node     FAIL    15.3 s    23 s after the proofs
   ===============  ======  ========  ==========================

.. code-block:: text

   SBY 12:30:52 [.../main_run/real_node] DONE (PASS, rc=0)
   SBY 12:31:31 [.../main_run/real_rule_a] DONE (PASS, rc=0)
   SBY 12:31:55 [.../main_run/real_rule_b] DONE (PASS, rc=0)
   SBY 12:31:23 [.../main_run/real_rule_c] DONE (PASS, rc=0)
   SBY 12:31:57 [.../main_run/real_policy] DONE (PASS, rc=0)
   FORMAL PASS: write data steady at every macro write, mutant refuted

Mutant
------

The script copies ``rtl/`` and ``formal/`` under its output folder and
changes one line of the copy of ``lairg_write_assembler.sv``, so that the
node holding register also loads whenever a node token writes:

.. code-block:: text

   assign node_load = (complete & (frame_table <= TABLE_LAST_LEVEL)) | node_written;

The ``node`` task then fails with a counterexample, which the Yosys
simulator replays to the same failed assertion:

.. code-block:: text

   SBY 12:32:20 [.../main_run/mutant_node] summary:   failed assertion lairg_spd_formal.u_spd.\u_write_data_hold.node_steady at lairg_write_data_hold.sv:89.7-89.56 step 203
   SBY 12:32:20 [.../main_run/mutant_node] DONE (FAIL, rc=2)

In the trace of a first run of the script in a working copy, a level 1
token wrote at the edge at which ``node_load`` was high, and ``node_hold``
took a new value at that edge.
The script exits with status 1 when any proof task ends in anything but
PASS, or when the mutant ends in anything but FAIL with a trace. With the
same edit made to the working RTL instead, the ``node`` task failed and the
script exited with status 1.

Two more mutants were run once by hand, outside the script. The rule
register loading with ``rule_written`` failed ``rule_a_steady`` at step 275,
and the policy register loading with ``policy_written`` failed
``policy_steady`` at step 251. The ring rate matters: with ring rising edges
allowed seven core cycles apart, the unchanged RTL failed ``policy_steady``
at step 207, because a policy frame of three ring words then completes
before the previous policy token has written. At eight cycles it passed.

What the proof leaves out
-------------------------

- The scan chains are stitched after placement and are not in the RTL. In
  the model ``scan_en`` opens the clock gates and holds the enables low while
  the functional logic runs on. A real shift loads arbitrary values into
  every flop, so the capture edges of a scan test, and functional edges
  after a shift until both resets have been applied, are not covered.
- The ring clock is held to at least nine core cycles also while
  ``scan_en`` is high, although both clocks run at 100 MHz in a shift.
- A metastable synchroniser stage is modelled only through the ring edge
  falling with a core edge or half a cycle from it.
- The macros are black boxes, and the proof says nothing about their
  contents or read data.
- The proof is on the RTL. It does not cover the synthesized or
  scan-inserted netlist, and timing of the write-data paths is not part of
  it.
- Only ``node_steady``, ``rule_a_steady`` and ``policy_steady`` have been
  seen to fail on a mutant. ``rule_b_steady`` and ``rule_c_steady`` have
  not.
