Timing models under chip conditions
===================================

Release 1.0 wrote the top's Liberty models from both levels flat without the
5% derates, and the read-back timed them without any. A chip's STA applies its
own OCV to a macro's arcs, and on the release 1.0 build the top model then
read up to 0.31 ns better than flat timing at the link inputs. These runs
rebuilt the hand-off of the release 1.0 build with the new scripts, at two to
three threads, outside the repository.

Method
------

* ``flow/handoff/flat_ports.tcl`` times both levels flat under the chip's
  constraints (``flow/handoff/chip.sdc`` with the shipped ``link_clk``) and the
  chip's 5% OCV, at slow, typical and fast, and writes a slack for every top
  port and every tile signal pin.
* The read-back times the chip through the top model with the same OCV, and
  ``flow/handoff/tile_in_place.tcl`` times the top through the tile models.
* ``flow/handoff/model_vs_flat.py`` compares them port by port and fails where
  a model reads better than flat timing by more than 5 ps. The tolerance
  covers the output arcs' load interpolation and the scalar check arcs, which
  ignore the chip driver's slew.
* The models take the derates' cost on their input checks
  (``model_margins.tcl``), and then, in the same make run, the measured
  difference plus 5 ps as margin (``calibrate_model.py``).

Results
-------

Largest amount a top port reads better than flat timing, setup / hold (ns;
negative is pessimistic):

.. list-table::
   :header-rows: 1

   * - Ports
     - Release 1.0 models, slow
     - Calibrated, slow
     - Calibrated, fast
   * - link inputs
     - 0.312 / 0.314
     - within 0.005
     - within 0.005
   * - link outputs
     - -0.042 / 0.044
     - within 0.005
     - within 0.005
   * - APB inputs
     - 0.068 / 0.172
     - within 0.005
     - within 0.005
   * - scan inputs
     - 0.307 / 0.395
     - within 0.005
     - within 0.005

The top models pass at slow, typical and fast. The tile models in place still
read better by up to 0.034 ns (tile to spine, hold, slow), 0.027 ns (tile to
spine, setup, fast) and 0.015 ns (link outputs, hold, slow). One model serves
four placements, and some outputs read better for setup in one placement and
for hold in another, which one arc cannot correct. Three attempts were made:
the derates' cost on the input checks, the tap buffer's slew on the clock pin
when writing the views (spine-to-tile setup got worse, 0.334 ns, and was
reverted), and per-pin calibration in one and then two passes (the second pass
did not converge). Separate early and late tile libraries were not tried. The
read-back therefore fails on the tile models, and the row stands in
``signoff/pending``.

Two further findings:

* Under the chip's constraints, where the scan chain ends are taken on
  ``link_clk``, flat ``scan_out`` hold was -0.071 ns at fast. The flow now asks
  the chain ends the link outputs' extra hold.
* The output arcs with a second, earlier clock-to-output arc that the first
  attempt wrote were read by OpenSTA with the first arc's delay
  (``report_edges``), so outputs are calibrated by moving the one arc.

Release 1.1 run
---------------

On the build of the release run (commit 87fe2d1, ``runs/signoff_1_1.rst``)
the read-back stopped at slow and typical. The top model read 0.018 ns better
than flat timing at ``apb_ready`` (hold): calibration found it needed
0.085 ns earlier for hold, which its setup did not allow, and moved it
0.070 ns. The tile models in place read up to 0.171 ns better
(``u_tile2/end_left1[0]``, hold) and 0.014 ns (``u_tile0/link1_tx_data[1]``),
and at typical the tile's ``cfg_rdata[0]`` read better for setup and hold at
once. The fast corner did not run. No fourth attempt was made; separate early
and late views remain the untried one.
