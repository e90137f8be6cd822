function_01: bench, coverage and mutants in CI
==============================================

The CI command (``make ci`` in a fresh clone of commit 974a4cc, empty build
folder, 8 threads) ran the sign-off command's function checks, the
four-state reset check, the flow to global placement, the floorplan check
and the early constraint check. It finished in about 13 minutes with every
step passing.

.. code-block:: text

   PASS  design       14 of 14 items passed, 20 s
   PASS  bench        16 of 16 items passed, 53 s
   PASS  coverage     3 of 3 items passed, 56 s
   PASS  mutants      2 of 2 items passed, 124 s
           note: survivor 10 (all): rtl/lairg_sram_256x64.sv:18: u_write_assembler.node_hold[55]
                 inverted at pin wd_in of u_level1.u_bank.u_macro
   FOURSTATE PASS: 220 samples, no unknown control output

.. table:: Figures

   ===========================  ========
   figure                       value
   ===========================  ========
   cycles per key (workload)    2.0
   latency, every run           23
   RTL lines covered            100 %
   RTL branches covered         100 %
   mutants caught, all          29 of 30
   mutants caught, control      20 of 20
   RTL simulation, all runs     10.4 s
   ===========================  ========

The one survivor inverts bit 55 of the node holding register on its way
into the level 1 bank. Bits 62:28 of a node are ignored by the format, and
the levels keep only bit 63 and bits 27:0 of what they read, so the
inverted bit is stored and never read. No test at the ports can see it, and
it is left as it is.

An earlier draw had a second survivor, a stuck bit inside the source
prefix's leading-match tree. The bench then got a run (``test=scans``) that
takes every leading-match count from 0 to 128 through both prefix columns,
and the survivor was caught.
