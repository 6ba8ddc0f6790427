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

Early and late views
--------------------

The fourth attempt gives each corner's model as two libraries, read with
``read_liberty -max`` and ``-min``. ``flow/handoff/split_model.py`` writes the
late view with the first clock-to-output arc of each output and the early view
with the copy that ``edit_model.py`` adds for the earliest arrival. Calibration
then moves an output's arcs later in the late view for setup and earlier in
the early view for hold, so the two checks no longer share one shift, and a
tile pin takes the largest difference of its four placements in each view.

Two findings came with it:

* The tile pins were read with OpenSTA's slack property of the pin. Through
  the tile model that read up to 0.17 ns above the worst path that
  ``report_checks`` finds through the same pin, at 239 of the 2,692 tile pins
  (``u_tile2/end_left1[0]`` at slow: 1.453 ns against 1.288 ns, after the
  calibration had moved its arc by 0.054 ns). The tile pins are now measured
  with ``find_timing_paths`` on both sides, which added about 8 minutes to
  each corner's flat session, so the three corners are now read back side by
  side.
* Through the top model's one ``apb_ready`` arc the port changes at 1.433 ns
  for hold (0.95 of 1.508 ns at the chip's load), while flat timing's earliest
  path reaches it at 1.347 ns, so the arc could not serve hold without
  spoiling setup.

``make handoff`` with the scripts of commit ffd8093 was run on the build of
the release 1.1 run (commit 87fe2d1), outside the repository. Largest amount
by which a port reads better through a model than flat, setup / hold (ns):

.. list-table::
   :header-rows: 1

   * - Ports
     - first pass, slow
     - calibrated, slow
     - calibrated, typ
     - calibrated, fast
   * - top: link outputs
     - -0.042 / 0.045
     - -0.042 / -0.005
     - -0.026 / -0.005
     - -0.017 / -0.005
   * - top: APB inputs
     - -0.005 / 0.118
     - -0.005 / 0.005
     - -0.003 / 0.005
     - -0.002 / 0.003
   * - top: APB outputs
     - -0.045 / 0.039
     - -0.045 / -0.005
     - -0.026 / -0.005
     - -0.017 / -0.005
   * - top: scan inputs
     - -0.004 / 0.116
     - -0.004 / 0.005
     - -0.002 / 0.003
     - -0.002 / 0.003
   * - tile: link inputs
     - 0.043 / 0.081
     - 0.004 / 0.000
     - 0.004 / 0.005
     - 0.005 / 0.005
   * - tile: link outputs
     - 0.147 / -0.002
     - 0.001 / -0.002
     - -0.001 / 0.005
     - -0.037 / -0.004
   * - tile: test pins
     - 0.199 / 0.055
     - -0.005 / -0.005
     - -0.005 / 0.003
     - -0.005 / -0.005
   * - tile: spine to tile
     - 0.318 / 0.033
     - -0.001 / 0.005
     - 0.005 / 0.005
     - 0.005 / 0.002
   * - tile: tile to spine
     - 0.188 / -0.003
     - 0.004 / -0.003
     - 0.005 / 0.005
     - -0.024 / -0.004

The read-back passed at slow, typ and fast, and the GDS read-back and the
SDC read-backs after it passed too. The first-pass column is the tile's build
view, which the top's flow and sign-off read: across the tile boundary it can
read up to 0.318 ns better for setup (``u_tile3/eg_data0[5]``) and 0.081 ns
for hold (``u_tile2/link1_rx_data[1]``) than flat timing, and the flat timing
of the own checks is the figure that counts there. ``signoff run`` takes one
Liberty file for each corner of a macro, so it cannot read the pair.
