Detailed placement stalled on capped channels
=============================================

The floorplan, pin, grid, scan and placement scripts were first developed on a throwaway
top with the real ports and the ten macros (about 21,000 cells), before the RTL existed.
Its floorplan put a density cap of 70% over the lane channel and the parent channel
(``create_blockage -max_density 70``), to keep tracks free for the wires into the banks'
pins, and relied on the rows that the tapcell step cuts within 2.16 um of each macro as
the keep-out.

Global placement finished normally, but detailed placement (``3_5_place_dp``) had not
finished after six minutes on one thread, and the run was stopped. A backtrace showed it in
``dpl::Opendp::ripUpAndReplace`` and ``diamondSearch``. After global placement 498 cells lay
outside every row: in the cut halos and in the 2 um gap between the right lane column and
parent bank 0.

Two causes. The detailed placer takes every blockage that is not soft as fully blocked,
whatever its maximum density, so the channels where global placement had put the lane and
parent pipelines had no legal site at all. And the global placer does not see rows that the
tapcell step cut, so cells landed in the keep-outs.

The fix, now in ``flow/macros.tcl`` and ``flow/global_place_post.tcl``: each bank gets an
instance halo of 2.16 um, which both placers honour, and the channel caps stay only through
global placement, after which they are removed. The floorplan check holds the halos, the
cut rows and the caps at the floorplan.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells outside rows after global placement
     - Detailed placement
   * - stub, caps as blockages, rows cut only
     - 498
     - stopped after 6 min
   * - stub, halos, caps removed after global placement
     - not counted
     - 29 s
   * - RTL at six lanes, same scripts
     - not counted
     - 46 s
