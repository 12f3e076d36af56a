================================================
Run record 02: queue depth from placed counts
================================================

``QUEUE_DEPTH`` is the slice's sizing parameter (4 to 8, planned 6). It was
set from two placements of the slice at 1.111 ns with both corners, scan
flip-flops swapped in and stitched. Cells are placed instances without taps.

======= ============ ============ ======= =========== =============
Depth   Synthesized  Placed       Taps    Die (um)    Setup (ps)
======= ============ ============ ======= =========== =============
6       18,832       20,836       1,063   92.0 x 92.1 +101.3
8       22,663       24,807       n/a     98.7 x 98.8 +83.6
======= ============ ============ ======= =========== =============

One step of depth adds about 1,990 placed cells, so depth 7 would give about
22,800. Depth 8 comes nearest the planned 24,000 (807 over, against about
1,180 under at 7) and was set. Utilization stays at 53.7% and the floorplan
check passes. The synthesized slice has 5,366 registers at depth 6 and
6,422 at 8; the queues hold most of them.
