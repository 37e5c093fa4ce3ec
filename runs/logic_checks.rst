Logic checks before routing
===========================

The logic checks of the sign-off command were run on databases before
routing, to find every class of fault early: ``signoff run
signoff/dardanelle_gbt.toml --only size,structure,crossings,gatesim,equiv,rtl
-D variant=... -D stage=...``.

First run
---------

On a copy of the tree-built database of LANES = 6 (``4_1_cts``, scan flops
stitched, 2,476 hold buffers), at commit 26ddb68's RTL:

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  gatesim      20 of 20 items passed
   FAIL  rtl          5 of 6 items passed
         fail registers: 763 of 7605 registers' next states differ from the RTL:
         scanner.gain.left_divide.carry_q[0][0], ...

``synth_cells`` was 53,917. The failing registers were all stage registers of
the two dividers, declared as unpacked arrays indexed by stage. Synthesis
flattened each array into one vector in the opposite order from the one in
which sign-off reads the RTL, so ``carry_q[0][10]`` of the netlist was another
stage's bit than ``carry_q[0][10]`` of the RTL, and the registers were paired
wrongly. The gain pipeline's tag delay line had the same form.

Fix
---

The divider's stage registers and the tag delay line are now declared inside
their generate scopes (``stage[k].carry_q``, ``tag_stage[i].tag_q``), which
gives one name in both readings. No logic changed: the unit benches and the
bench pass unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - Database
     - rtl
     - Registers that differ
   * - before
     - ``4_1_cts`` of commit 26ddb68
     - FAIL
     - 763 of 7,605
   * - divider fixed
     - ``1_synth`` of the divider fix
     - FAIL
     - 39 of 8,895 (tag delay line)
   * - both fixed
     - ``1_synth`` of the tag fix
     - PASS
     - 0

Structure lists the 53 unread record bits (39 reserved, 14 of the features
that six lanes leave out) under ``[[allow]]``. Crossings holds the four
synchronized levels, both reset pins and the held configuration and results.
Gate simulation ran every bench run on the synthesized and the tree-built
netlists from three random starts and from all ones.
