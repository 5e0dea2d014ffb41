Third detailed route: where the router's time went
==================================================

The detailed route of the signed-off database took 3 h 9 min on ten threads,
with 20,876 markers after its first pass. The same stage on the rebuild of
eb3efb8 (``clock_tree.rst``) was run on twelve threads and gave the same
picture after its first pass, in 43 minutes and 8 h 12 min of processor
time::

   [INFO DRT-0199]   Number of violations = 22213.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0    140      0    686      0
   EOL                  0    691      0    121      0    117      0     22
   Metal Spacing       30    400      0   1058      0    355      0    468
   Recheck             10   4198      0   2633      0   1176      0    498
   Short                0   1152     40    356     27    246     86    730
   eolKeepOut           0   5010      0    410      0    605      0    231

The router gives no place for these markers until it writes its report, and
``-drc_report_iter_step 1`` wrote none after the first pass, so the regions
were read from the global route instead. The congestion map of that build is
darkest over the whole southwest square of the L, where most of the logic
sits, and in the channels between the macro pairs, not at the macro pin edges
or the notch pins.

Cause
-----

Net length explained it (``scripts/net_length.tcl``). The global route of the placed design, before scan
stitching and the clock tree, needed 509,131 um of wire. The global route
after the tree needed 1,081,753 um, with 8,800 nets more. Half-perimeter
length by kind of net in that database:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Length (um)
     - Per net (um)
   * - clock tree
     - 1,706
     - 27,078
     - 16
   * - with a scan input (SI) load
     - 10,297
     - 318,285
     - 31
   * - with a hold buffer
     - 6,491
     - 73,478
     - 11
   * - all other
     - 57,972
     - 400,629
     - 7

Each flop's output net ran 31 um on average once its scan link was added. The
stitch stage meant to take flops in bands of 10.8 um, west to east and back,
but it sorted first by band and then by the position along the band with
Tcl's stable ``lsort``, which makes the position the outer key. The chains
therefore ran by x alone, and each link crossed most of the die's height.
These links are also the SI pins over the slew limit in the whole sign-off
run and a share of the hold buffers.

Fix
---

b3677b9 sorts by position first and by band last. At the stitch stage the
nets with a scan input load now measure 83,125 um in all (8 um a net), down
from 318,285 um. The stages from the stitch on were run again with it.

Global route after the fix
--------------------------

.. list-table:: global route of the rebuild, before and after the stitch fix (func, global-route parasitics)
   :header-rows: 1

   * - Figure
     - Chains by x (eb3efb8)
     - Chains by band (b3677b9)
   * - wire length (um)
     - 1,081,753
     - 590,781
   * - M3 / M5 use
     - 68.6% / 58.0%
     - 49.8% / 15.2%
   * - overflow
     - 0
     - 0
   * - setup WNS, SS (ps)
     - -7.8
     - +0.2
   * - hold WNS, SS / FF (ps)
     - +6.3 / -15.6
     - +17.6 / +10.0
   * - hold buffers
     - 5,777
     - 7,328
   * - cells, utilization of the L
     - 75,117, 58.3%
     - 73,173, 57.3%

.. image:: congestion_4.png

The congestion map of the new global route (``runs/congestion_4.png``) is
green over the southwest square, where the earlier map was dark; the
remaining warm strips run along the macros' pin edges in the channels.

First pass after the fix
------------------------

The detailed route of the same build, on twelve threads::

   [INFO DRT-0199]   Number of violations = 15037.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0      0    120      0    165      0
   EOL                  0      0    645      0     72      0     35      0      5
   Metal Spacing       25      0    343      0    725      0    188      0    129
   Recheck              6      0   3472      0   1936      0    414      0     69
   Short                0      1    968     32    213     18    111     26    108
   eolKeepOut           0      0   4686      0    277      0    173      0     30
   [INFO DRT-0267] cpu time = 06:27:25, elapsed time = 00:36:19, memory = 23410.71 (MB)

.. list-table:: first pass of the detailed route, twelve threads
   :header-rows: 1

   * - Figure
     - Chains by x (eb3efb8)
     - Chains by band (b3677b9)
   * - markers
     - 22,213
     - 15,037
   * - on M4 to M7 and their vias
     - 5,937
     - 1,498
   * - M2 end-of-line keep-out and recheck
     - 9,208
     - 8,158
   * - time, processor time
     - 43 min, 8 h 12 min
     - 36 min, 6 h 27 min
   * - wire after the pass (um)
     - 933,433
     - 461,613

The upper layers are now nearly clean. What remains is on M2 and M3 where the
cells' pins are reached (end-of-line keep-outs, rechecks and shorts on M2,
spacing on M3), spread over the cell area rather than at the macro edges or
the notch. Those markers are the next cause to work on: the free site kept to
the right of each cell from the tree on is the only spacing between pins
today. The second pass had reached 90% after 45 minutes with 3,740 markers counted
(the earlier build: 90% after 77 minutes, 4,923), when the route was stopped
at the end of the working day. Its total time, its last pass and a routed
database of this build are still to come.
