formal_02: a mutant for every write-data assertion
==================================================

formal_01 proved that each holding register keeps its value across every
``clk`` edge at which its macros write, in five tasks, one assertion each,
but ``scripts/formal.sh`` showed only the ``node`` task failing on a
mutant. Two more mutants had been run once by hand, and ``rule_b_steady``
and ``rule_c_steady`` had never been seen to fail.

Change
------

``scripts/formal.sh`` now builds three mutant trees under its output
folder, one for each holding register, and each changes one line of the
copy of ``lairg_write_assembler.sv`` so that the register also loads at the
edge where its token writes:

.. code-block:: text

   assign node_load = (complete & (frame_table <= TABLE_LAST_LEVEL)) | node_written;
   assign rule_load = (complete & (frame_table == TABLE_RULE)) | rule_written;
   assign policy_load = (complete & (frame_table == TABLE_POLICY)) | policy_written;

The node mutant runs the ``node`` task, the rule mutant ``rule_a``,
``rule_b`` and ``rule_c``, and the policy mutant ``policy``, so every
assertion of the proof has a mutant that it must refute. The five mutant
tasks run side by side after the proof, each with a time limit of 1200 s
in its copy of the SBY file, since their counterexamples lie deep, and the
proof's own limit is 480 s a task. The
script fails when a proof task ends in anything but PASS, or a mutant task
in anything but FAIL with a trace.

Runs
----

Both runs were made on main's working copy while the release run used 8
threads of the same machine, so the times are longer than on an idle one.

.. code-block:: text

   real_node     PASS  30 s          mutant_node_node      FAIL  node_steady at step 221
   real_rule_a   PASS  78 s          mutant_rule_rule_a    FAIL  rule_a_steady at step 231
   real_rule_b   PASS  72 s          mutant_rule_rule_b    FAIL  rule_b_steady at step 255
   real_rule_c   PASS  107 s         mutant_rule_rule_c    FAIL  rule_c_steady at step 229
   real_policy   PASS  130 s         mutant_policy_policy  FAIL  policy_steady at step 247
   FORMAL PASS: write data steady at every macro write, every task refuted on its mutant
   real 5m47s

The slowest mutant task, ``rule_c``, took 217 s. In a first version of the
script, which ran the mutants one after another with the proof's 240 s
limit, it took 220 s and found its counterexample at step 477, and the
script took 9 min 15 s. PDR's depth and time vary from run to run, so the
mutants were put side by side with a limit of their own.

The CI command on a clean clone of commit aab0bd9, with a limit of 600 s
for the mutants and the release run beside it, passed in 17 min 46 s. There
the policy mutant found its counterexample at step 303 after 392 s, which
is why the limits were raised to those above.

The failure path was seen once: a copy of the script whose policy "mutant"
ANDs ``policy_load`` with a constant 1, which changes nothing, ended

.. code-block:: text

   SBY 0:35:19 [.../formal_benign/mutant_policy_policy] DONE (PASS, rc=0)
   FORMAL FAIL: mutant policy, task policy ended PASS, not with a counterexample

with status 1, while the other four mutant tasks failed as above
(``rule_c`` at step 493 after 287 s).

What is still left out
----------------------

The limits of formal_01 stand: the proof is on the RTL with the macros as
black boxes, covers no scan capture edge and no netlist, and holds for ring
edges at least nine core cycles apart.
