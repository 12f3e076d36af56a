===============================================
Run record 08: databases that make rebuilds
===============================================

In the first pass the top was signed off on run T13, while the committed
flow ended with the extra repair round of run T14, and the slice's GDS was
streamed again after its own sign-off run. Two causes lay in the rules. The
flow's stages were redone when an input was newer than their result, so a
checkout or an edit that left a hook unchanged could still redo a stage. The
flow's GDS rule reads a phony target, so every call of ``finish`` streamed
the GDS again, and the top's targets call the slice's.

1 Fix
=====

Each layout stage now reads a stamp of checksums of its inputs (the
netlist and constraints, the design settings with the libraries and views,
and each stage's hooks and the scripts they source), which is rewritten
only when one of them changes. The GDS is made once for each final DEF. The
thread count stays pinned at four for every stage. The slice's outline is a
fixed input of the flow (run record 12). Every whole sign-off run is made
with ``--record``, and ``make signoff`` runs the slice's before the top's,
so that the top's ``levels`` check reads the report of the slice's run on
the GDS the top merges.

2 Result
========

A second ``make jdu_slice-gds`` after the slice's whole run (run S11)
redid no stage and left its GDS, DEF and database unchanged (13 s, equal
checksums). A second run of the slice's tree stage and all after it, on an
unchanged input, gave the same DEF, database and GDS byte for byte once the
GDS dates were fixed, so run S12 judged the GDS that the top merges. The
top's route stage, run again after a change was taken back, gave run T19's
figures exactly (setup -23.7 ps, 47,946 cells).

3 Unchecked
===========

The flow's own rules still compare dates for the macro, tap and grid
scripts that it names itself (``MACRO_PLACEMENT_TCL``, ``TAPCELL_TCL``,
``PDN_TCL``), so a touched but unchanged file there redoes the floorplan.
