First placement of the RTL
==========================

The committed RTL went through synthesis, floorplan and placement with
``make -f flow/flow.mk flow-ci`` on 8 threads, first at ``LANES`` = 8 and again after the
lane count was set to 6 (commit 5b362c3). The six-lane run took 12 min 48 s: synthesis 2 min 30 s,
floorplan 1 min 10 s, placement 6 min 50 s (global placement alone 4 min 33 s) and the
checks 2 min 20 s. Timing is the flow's own variant of the functional SDC (scan_en free),
at the slow corner with placement parasitics, ideal clocks, 28 ps setup uncertainty and the
5% and 10% derates. The placed picture, ``placement.png``, is drawn by
``flow/placement_image.tcl`` (``make -f flow/flow.mk flow-image IMAGE_FILE=runs/placement.png``).

Outline
-------

The outline comes from the first synthesis at six lanes: 7,144 um2 of cells with 8,823
flops. Swapped to scan flops (+0.073 um2 each), sized at the floorplan and with the tap
cells, they take 7,927 um2, and the eight macros 7,271 um2, so the floorplan holds
15,198 um2. At 54% that needs 28,144 um2 of core, which at 1.4:1 is 198.5 x 141.75 um
(3,676 sites by 525 rows). With a 1.08 um margin the die is 200.66 x 143.91 um. The
floorplan check reads 54.0% and holds it to 54% +- 2 points. The eight-lane run had its
own outline from the same rule (205.2 x 146.6 um of core, 53.7%).

.. list-table::
   :header-rows: 1

   * - Region
     - x (um from the core's edge)
     - Contents after placement
   * - west strip
     - 0 to 9
     - a little lane and ingress logic beside the left column
   * - lane banks and channel
     - 11.0 to 62.0, y 0 to 101
     - the six lane pipelines between the pin edges
   * - above the lane banks
     - 0 to 62, y 104 to 141
     - ingress, sequencer and ring station
   * - parent banks and channel
     - 64.0 to 164.0, y 0 to 84
     - sibling subtraction of the scanner and the parent store between the banks
   * - band above the parent banks
     - 62 to 198, y 86 to 141
     - scanner and gain pipeline
   * - east strip
     - 164 to 198
     - histogram port beside its pins, rest of the gain pipeline

In the picture: lanes bright green, ingress yellow, parent store cyan, histogram port
magenta, gain pipeline olive, the rest of the scanner dark green, ring station blue and
sequencer purple.

Timing
------

Setup is met everywhere at placement. The worst path runs from the sampled lambda to the
alignment stage of the left denominator's adder in the gain pipeline::

  Startpoint: sequencer/lambda[25]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
  Endpoint: scanner/gain/left_denominator_add/aligned_q[2]$_DFF_P_
     68.5   68.5 v sequencer/lambda[25]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    100.9  169.4 ^ sequencer/_470_/Y (INVx1_ASAP7_75t_R)
     51.8  221.2 ^ scanner/gain/left_denominator_add/_1686_/Y (XNOR2x1_ASAP7_75t_SL)
     ...  (exponent compare, then the select of the alignment shift)
     89.0  538.0 v scanner/gain/left_denominator_add/place3559/Y (BUFx2_ASAP7_75t_L)
     78.5  616.4 v scanner/gain/left_denominator_add/_1894_/Y (AND2x2_ASAP7_75t_SL)
     ...
     30.0  798.1 v scanner/gain/left_denominator_add/_2214_/Y (AO221x1_ASAP7_75t_SL)
                 798.1   data arrival time
                 885.5   data required time (937.5 - 28.0 uncertainty - 24.0 setup)
                  87.3   slack (MET)

Lambda is sampled at the node start and then held, but the path is timed as a single
cycle, as it must be. The adder's exponent compare and alignment shift in one stage are
the longest logic in the design, and nothing in the RTL needs to change for placement.
The inverter after ``lambda[25]`` drives ten loads with a 186 ps slew, which repair after
the clock tree can size. The worst endpoint of each unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Worst setup endpoint
     - Setup slack (ps)
     - Worst hold (ps)
   * - gain pipeline
     - ``left_denominator_add/aligned_q[2]``
     - 87.3
     - 15.2
   * - histogram port
     - ``parent_data[67]``
     - 102.1
     - 15.4
   * - ingress
     - ``rec_ready`` (port ``rec_tready`` 112.1)
     - 116.4
     - -0.3
   * - parent store
     - bank 1 ``ce_in``
     - 151.1
     - 0.3
   * - scanner
     - ``gain_right_hessian[29]``
     - 161.1
     - 0.6
   * - lanes
     - ``lanes[2]`` bank ``ren_in``
     - 185.1
     - -8.1 (bank ``wen_in``)
   * - dividers
     - ``right_divide/sum_q[3][5]``
     - 233.9
     - 15.2
   * - ``hout`` and ``hin`` ports
     - ``hout_tdata[14]``
     - 238.3
     -

.. list-table::
   :header-rows: 1

   * - Figure
     - ``LANES`` = 8
     - ``LANES`` = 6
   * - WNS / TNS (setup, slow)
     - +66.3 ps / 0
     - +87.3 ps / 0
   * - worst hold (ideal clocks)
     - -6.1 ps
     - -8.1 ps
   * - global placement overflow at the end
     - 0.099
     - 0.099
   * - weighted routing congestion (placer's estimate)
     - 1.038
     - 1.027
   * - cells without taps / cell area
     - 56,283 / 8,116.6 um2
     - 53,228 / 7,718 um2
   * - utilization at the floorplan
     - 53.7%
     - 54.0%
   * - SLVT share
     - 21.6%
     - 23.7%

Synthesis settings
------------------

The runs used ``SYNTH_ARGS`` = ``-noabc``, an empty ``ADDER_MAP_FILE`` and the ABC speed
script (``ABC_AREA`` = 0), with LVT first and RVT and SLVT available. They meet 937.5 ps at
placement with 66 to 87 ps to spare and under a quarter SLVT, so ``ABC_AREA`` = 1, which
buys speed with about a third more area, is not needed. Synthesis stays hierarchical: it
keeps each lane's copy of the record register apart (flat synthesis is free to merge equal
registers across the lanes into one) and it names every cell by its unit.

Checks
------

``flow-check`` passed: the constraints of all three modes match every name, every endpoint
of the functional modes is constrained, the macros are legal, both supplies reach every
cell and macro, the pins, keep-outs, orientations and columns are as planned, and nine
chains hold all 8,815 scan flops within their clocks. The seven flops of the three reset
synchronizers have an asynchronous clear (``DFFASRHQNx1``), for which the kit has no scan
flop; the check lists them and the chains leave them out. ``signoff run --early`` on the
placed database passes lock, placement, sdc, constrained and exceptions.

Later runs
----------

Two later RTL commits renamed pipeline registers in the divider and the gain pipeline
(349a9df, da430a9), and the chains are now stitched branch by branch of the clock tree
(see ``cts_trial.rst``). The last ``flow-ci`` (RTL da430a9) passed in 11 min 50 s with
setup WNS +34.6 ps, TNS 0 and hold -7.0 ps at placement. Its worst path runs from the root
flag through the scanner's read issue and the parent store's bank select to bank 1::

  Startpoint: sequencer/root$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
  Endpoint: parent_store/banks[1].ram/macro (ce_in)
     90.7   90.7 ^ sequencer/root$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    111.8  266.0 ^ scanner/_10329_/Y (INVx1_ASAP7_75t_R), fanout 8, slew 194 ps
     ...
    101.6  661.0 ^ parent_store/_1098_/Y (NAND2x1_ASAP7_75t_R), fanout 11
     87.7  821.9 ^ parent_store/_1203_/Y (AO21x1_ASAP7_75t_R)
                 824.9   data arrival time
                 859.5   data required time (937.5 - 28.0 uncertainty - 50.0 macro setup)
                  34.6   slack (MET)

Two weak drivers with large fanout take a quarter of it, which repair after the tree can
size; the RTL needs no change for it.

Not yet checked: hold with a built tree, global routing overflow, and the scan chains by
simulation.
