=================================================
Run 23b: the flow's hold at FF against sign-off's
=================================================

Run 23's final report read hold at the fast corner 10.4 ps worse than sign-off did, on the same
database, so the ECO had been deciding on figures that sign-off does not share:

.. code-block:: text

   [INFO FLW-0720] final fast hold  worst slack     -1.8 ps  tns       -2.9 ps      (flow, 6_report.log)
   hold_slack_func_FF_ns 0.008607                                                   (sign-off, report.json)

The two endpoints of the flow's -1.8 ps are ingress skid registers fed straight from their ports
(``in_data[61]`` to ``u_ingress.skid_data_q[61]``). The path in the flow's report starts with
``-20.00 input external delay``, where sign-off's budget for that port is 0 ps. Sign-off's worst
endpoint (the tail SRAM's write data from ``u_coalesce.line_q[136]``, +8.6 ps) reads +8.61 ps in
the flow's report too, so the parasitics and the corners agree, and the difference is in the
constraints.

The tree stage gives input ports a 20 ps hold margin in its second repair call by setting their
minimum input delay to -20 ps, and sets it back to 0 ps afterwards. The SDC that the stage writes
(``4_cts.sdc``) still holds -20 ps, and so do ``5_route.sdc``, the ECO's and ``6_final.sdc``. A
scratch session on run 23's tree database showed why: after ``set_input_delay -min -20`` on a port
that counts from a reference pin, ``set_input_delay -min 0`` leaves -20 ps in place, because
OpenSTA keeps the lower of two minimum delays, and ``unset_input_delay`` on such a port stops with
an error (it cannot unset a delay with a reference pin).

Fix (commit c3b4f8d): the tree stage writes its SDC (``xdc_cts.sdc``) right before it applies the
margin, and the flow copies that file over ``4_cts.sdc``, so every later stage reads sign-off's
budgets. The margin still applies to the tree stage's own repair call.

Run 23's final database timed again by the flow's own session (both corners loaded, the flow's
extraction, the flow's SDC with the -20 ps taken out), and at TT by ``scripts/flow_timing.tcl``
(one corner loaded):

.. list-table:: Worst slack (ps), flow against sign-off, run 23's final database
   :header-rows: 1

   * - Corner
     - Check
     - Flow, run 23
     - Flow, SDC fixed
     - Sign-off
   * - SS
     - setup
     - +7.7
     - +7.7
     - +7.7
   * - SS
     - hold
     - +30.7
     - +30.7
     - +30.7
   * - TT
     - setup
     - +166.3
     - +166.3
     - +165.9
   * - TT
     - hold
     - +11.1
     - +17.8
     - +17.8
   * - FF
     - setup
     - +221.5
     - +221.5
     - +224.4
   * - FF
     - hold
     - -1.8
     - +8.6
     - +8.6

The 2.9 ps left at FF setup is a clock-gate enable path from ``out_ready``, whose budget counts
from a reference register. The flow loads both corners in one session and picks one register
nearest the mean at both, while sign-off picks one for each corner, so the budget differs by that
register's offset from the mean at FF. The figure lies within the release 1.1 target of 3 ps, with
little to spare.

Not run: the corrected flow from the tree stage on. The new check ``make flow-timing`` fails on run
23 (10.4 ps apart at FF, 6.7 ps at TT), and the next ``make signoff`` is its first run on a
corrected build.
