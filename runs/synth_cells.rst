Cells by unit after synthesis
=============================

The committed RTL at ``LANES`` = 6 (commit 5b362c3) synthesizes to 53,917 cells and
7,144 um2 of cell area, with the eight macros (7,271 um2 by their LEF outlines) on top.
The count is taken from the flow's synthesized database (``1_synth.odb``) by
``scripts/count_cells.tcl`` (``make -f flow/flow.mk flow-cells``), which sorts each cell
under the first level of the hierarchy, with the gain pipeline and its two dividers split
out of the scanner. Synthesis is hierarchical (``SYNTH_HIERARCHICAL`` = 1,
``SYNTH_MINIMUM_KEEP_SIZE`` = 0), so every cell keeps its unit's name. Scan flops, tap
cells, clock buffers and hold buffers are not in this count.

.. list-table::
   :header-rows: 1
   :widths: 34 12 10 16 14 14

   * - Unit
     - Cells
     - Flops
     - Buffers and inverters
     - Cell area (um2)
     - Estimate (cells)
   * - ``ingress``
     - 1,659
     - 227
     - 354
     - 205.4
     - 1,000
   * - ``lanes[0..5].lane_unit`` (each)
     - 1,258 to 1,259
     - 226
     - 205 to 214
     - 168.8
     - 1,300
   * - ``lanes`` (all six)
     - 7,553
     - 1,356
     - 1,275
     - 1,011.7
     - 7,800
   * - ``parent_store``
     - 775
     - 19
     - 95
     - 72.1
     - 2,500
   * - ``hist_port``
     - 3,394
     - 798
     - 735
     - 512.9
     - 2,500
   * - ``scanner`` (without the gain pipeline)
     - 11,147
     - 1,879
     - 2,237
     - 1,449.5
     - 5,000
   * - ``scanner/gain`` (without the dividers)
     - 11,396
     - 1,082
     - 1,748
     - 1,411.3
     - 26,000 with the dividers
   * - ``scanner/gain/left_divide``
     - 7,866
     - 1,490
     - 1,525
     - 1,093.9
     -
   * - ``scanner/gain/right_divide``
     - 7,623
     - 1,490
     - 1,526
     - 1,065.1
     -
   * - ``sequencer``
     - 499
     - 115
     - 142
     - 65.6
     - 500
   * - ``ring``
     - 1,968
     - 358
     - 619
     - 251.2
     - 1,500
   * - synchronizers and top level
     - 37
     - 9
     - 18
     - 5.4
     -
   * - total
     - 53,917
     - 8,823
     - 10,274
     - 7,144.0
     -

The estimates are those of the specification (Units). The gain pipeline with its
dividers (26,885 cells) is within 4% of its estimate, and a lane (1,259) within 4%. The
scanner is more than twice its estimate, and with 1,879 flops it holds a fifth of all the
registers. Seven flops (two in each reset synchronizer and three in the port reset
synchronizer) have an asynchronous clear, ``DFFASRHQNx1``, which has no scan twin in the
kit.

At eight lanes the same RTL gave 56,626 cells and 9,289 flops. The two lanes removed took
2,518 cells of lane logic and 191 elsewhere; the scanner and the gain pipeline, about
38,000 cells, do not scale with the lane count, so six lanes still come to 53,917 before
scan, clock and hold buffers.

After two later commits that only renamed pipeline registers (da430a9), synthesis gives
53,786 cells and 7,135 um2.
