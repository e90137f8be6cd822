RTL freeze
==========

The RTL is frozen at commit 9f15eeb, the last commit that changed ``rtl/``
or ``models/``. From there on an RTL change needs a reason from a report, a
review finding or a failing test, named in its commit message.

At the freeze every bench run passed, coverage was 100% of lines and
branches, and 29 of 30 mutants and 20 of 20 control mutants were caught
(function_01). The synthesised netlist passed the bench from three random
starts and from all ones in the sign-off command's gate simulation of the
synthesis netlist, on the clock-tree database of the first routed build.
The three-lane setting of ``RULE_LANES`` is not built.
