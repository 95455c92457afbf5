Nowata-RS scheduler cluster
===========================

The cluster is the integer scheduler of one core, built in ASAP7 at 800 MHz as eight placements of one scheduler tile around the cluster top. Its engineering documents are these:

- `Design plan <plan.rst>`_ gives the structure, clocking, floorplan, power and timing budgets.
- `Interface specification <interface.rst>`_ gives the ports, registers and cycle behaviour that the testbench checks.
- `Integration notes <integration.rst>`_ give the views, clock and reset rules, neighbours' obligations and placement for the chip team.
- `Design review <design_review.rst>`_ lists the faults that the reviews of the plan showed, with their fixes and the runs that cover them.
- `Verification <verification.rst>`_ gives the testbench, its runs, mutants and coverage, and what it leaves out.
