==============================================
Run 29: the tree stage's hold margin, 15 ps
==============================================

Run 28 repaired hold at the tree stage with 10 ps to spare and the kit's delay cells. Run 24
showed that the ECO cannot yet route only what it changed, so any hold miss after routing that
the threshold swaps cannot mend costs a second full detailed route. The swaps cannot mend a miss
at a scan input driven straight from its neighbour or at an input fed straight from its port,
because no cell stands between them. Run 29 reran the tree stage of run 28 on run 23's placement
with 15 and 20 ps, to see what a larger margin costs with the delay cells (``TREE_HOLD_MARGIN`` in
``flow/cts.mk``, 8 threads each).

.. code-block:: text

   15 ps: [INFO FLW-0772] cts hold buffers 3216: scan 1522, functional 1694.
          [INFO FLW-0720] cts fast hold  worst slack     14.8 ps  tns        0.0 ps
          [INFO FLW-0721] cts standard cells 96520, area 14229.1 um2
   20 ps: [INFO FLW-0772] cts hold buffers 10222: scan 8381, functional 1841.
          [INFO FLW-0720] cts fast hold  worst slack    -16.5 ps  tns      -16.5 ps
          [INFO FLW-0721] cts standard cells 103526, area 14944.1 um2

.. list-table:: Tree stage, designed tree, run 23's placement, estimated parasitics
   :header-rows: 1

   * - Margin
     - Hold buffers (scan)
     - Area
     - Setup at SS
     - Hold at FF
   * - 10 ps (run 28)
     - 1,826 (268)
     - 14,087.3 um2
     - -7.8 ps
     - +10.0 ps
   * - 15 ps
     - 3,216 (1,522)
     - 14,229.1 um2
     - -2.0 ps
     - +14.8 ps
   * - 20 ps
     - 10,222 (8,381)
     - 14,944.1 um2
     - -1.4 ps
     - -16.5 ps at ``u_out_fifo.out_bytes[4]$_DFFE_PP_/SI``

About 8,000 scan inputs lie between 15 and 20 ps of hold slack once the tree is built, as in run
23's first call. At 20 ps the buffers pass the target of 5,000 and the area that of 14,400 um2, and
the one call leaves a scan input 16.5 ps short, as one call at 20 or 25 ps did in run 20. At 15 ps
the margin covers all but 0.06% of the scan inputs and 0.6% of the inputs fed from their ports,
by run 23's drift from the tree stage to the routed result (run 27), and the 3,216 buffers leave
room for the ECO. The flow now uses 15 ps.

Global route of the 15 ps version found no overflow, repaired setup to +10.1 ps at SS and needed
one hold buffer (two endpoints within 5 ps). With global-route parasitics the worst hold at FF was
+10.7 ps into scan inputs, +9.8 ps from inputs and +0.7 ps on functional paths before that buffer,
+6.6 ps after it, with 96,556 standard cells and 14,233.9 um2:

.. code-block:: text

   [INFO FLW-0773] grt_unrepaired fast hold slack: scan 10.7 ps (...), input 9.8 ps (...), functional 0.7 ps (u_context.port_id_2_q[8]$_DFFE_PP_/D)
   [INFO FLW-0772] grt hold buffers 1: scan 0, functional 1.
   [INFO FLW-0721] grt standard cells 96556, area 14233.9 um2

Not run: detailed routing with either margin, so the misses after routing are a forecast from run
23's drift.
