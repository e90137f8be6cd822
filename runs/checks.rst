Floorplan check
===============

``scripts/check_floorplan.tcl`` holds a placed database to the floorplan and
scan targets. It runs in CI on the globally placed database (``make ci-flow``)
and on the detailed placement with ``make check-floorplan``.

Failing input
-------------

The check was shown to fail on a copy of the placed database in a scratch
folder, in which the level 3 tree bank was turned to R90 with odb
(``setPlacementStatus PLACED``, ``setOrient R90``, ``write_db``). The check
then exited with status 1:

.. code-block:: text

   MISS  utilization              49.7 % (target 53 %, the netlist is smaller than planned)
   FAIL  orientation              u_level3.u_bank.u_macro R90
   FAIL  zone                     u_level3.u_bank.u_macro tree level 3 at x -9.24-32.76 R90
   FAIL  keep_out                 u_level3.u_bank.u_macro, 71 rows within 1 um
   floorplan check: 3 failures

On the unchanged database every item passed, with the utilization listed as
a miss, and the check exited with status 0.

.. table:: Floorplan check runs

   ===========================  =========  ===========================================
   input                        exit code  result
   ===========================  =========  ===========================================
   placed database              0          68 items passed, utilization 49.7 % (miss)
   copy with one bank at R90    1          orientation, zone and keep-out failures
   ===========================  =========  ===========================================
