=====================================================================
Run 28: designed tree and delay-cell hold repair, tree stage and global route
=====================================================================

Run 28 puts the designed tree of run 25 (version d) and the one hold call with the kit's delay
cells of run 27 together, as merged in commit dcc4ee0, and reruns the tree stage and global route
on run 23's placement (8 threads). The tree is the same as run 25's: 196 trunk, branch and chain
buffers, 61 taps, six engine gates at the tap level, 263 nets for the tree builder, 90 leaf
buffers moved onto their loads. Only the hold repair differs.

.. code-block:: text

   [INFO FLW-0771] Clock trunk: 196 buffers, 61 taps, 6 engine gates at the tap level, 263 nets for the tree builder.
   [INFO FLW-0772] cts hold buffers 1826: scan 268, functional 1558.
   [INFO FLW-0720] cts fast hold  worst slack     10.0 ps  tns        0.0 ps
   [INFO FLW-0773] grt_unrepaired fast hold slack: scan 7.6 ps (...), input 9.5 ps (...), functional -1.4 ps (u_context.start_3_q[35]$_DFFE_PP_/D)
   [INFO FLW-0732] Global route: 34 endpoints within 5.0 ps of a hold miss, repairing hold.
   [INFO FLW-0772] grt hold buffers 16: scan 0, functional 16.
   [INFO FLW-0721] grt standard cells 95182, area 14093.7 um2

.. list-table:: Estimated parasitics, run 23's placement
   :header-rows: 1

   * - Figure
     - Run 23
     - Run 25 (d)
     - Run 28
   * - Mean insertion at SS, tree stage
     - 706.1 ps
     - 481.4 ps
     - 481.4 ps
   * - Hold buffers, tree stage + global route
     - 13,317 + 7 (``BUFx2``)
     - 4,044 + 34 (``BUFx2``)
     - 1,826 + 16 (``HB4xp67`` at the tree stage), 268 on scan paths
   * - Setup WNS at SS, tree stage / global route
     - +2.0 / +10.3 ps
     - +9.6 / +10.4 ps
     - -7.8 / +10.9 ps
   * - Hold WNS at FF, tree stage / global route
     - +5.3 / +5.4 ps
     - +7.0 / +5.0 ps
     - +10.0 / +5.3 ps
   * - Standard cells, area at global route
     - 107,737, 14,975 um2
     - 97,419, 14,205.4 um2
     - 95,182, 14,093.7 um2
   * - Global-route overflow
     - 0
     - 0
     - 0

The tree stage's setup repair left +10 ps before the hold call, and the delay cells then cost 7.8
ps of setup on one path at SS, because the call works with no setup margin. Global route's setup
repair took it back to +10.9 ps. Its bounded hold repair mended 34 endpoints with 16 buffers in
seconds, where run 27's, on run 23's tree, had placed one buffer every four minutes.

Not run: detailed routing, extraction and the ECO of run 28, so the figures after routing, the
routability of the delay cells and the clock power after routing are not known. The next clean
``make signoff`` is the first routed run of this flow.
