Tile grid: straps over the rails
================================

In release 1.0 the tile's Metal5 band straps lay in the middle of a row and
joined only the TopMetal1 stripes, so the grid was not Metal1 rails, Metal5
straps and TopMetal1 stripes as the specification has it. This trial moved
each strap onto a rail of its own net and joined the two along the strap. It
ran from synthesis to the views in a build folder outside the repository, at
four threads, with the tile's sign-off groups ``layout``, ``decks`` and
``timing`` after it (``signoff run --only``, SIGNOFF PARTIAL, 17 of 17 checks
passed).

Cause and change
----------------

The grid generator still cannot draw the straps. With 1.6 um Metal5 stripes
over the rails in the core grid and a Metal1 to Metal5 connection, it stopped
again::

    [WARNING PDN-0178] Remaining channel ... on Metal1 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

``flow/tile/band_straps.tcl`` now draws them after the generator. Each of the
25 straps (one every 10 rails of its net) is centred on a rail of that net,
and a four-cut Via1 to Via4 stack joins strap and rail every 18.9 um, a
quarter of the stripe pitch, so that one stack sits under each TopMetal1
stripe of the net. The generator's 475 direct stacks on those rails are
removed. The other rails keep their direct stacks to TopMetal1, since a strap
can feed only the rail under it. The stack pitch is derived in the
specification (Floorplan, Tile).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Rail straps (trial)
   * - IR drop ``VDD`` / ``VSS``
     - 0.855 mV (0.071%) / 0.508 mV
     - 0.819 mV (0.068%) / 0.431 mV
   * - worst drop on the 25 strap rails, ``VDD`` / ``VSS``
     - 0.245 / 0.508 mV
     - 0.207 / 0.312 mV
   * - worst drop on the other rails, ``VDD`` / ``VSS``
     - 0.855 / 0.427 mV
     - 0.819 / 0.431 mV
   * - global-route capacity, Metal2 / Metal3 / Metal4
     - 367,623 / 463,260 / 368,403
     - -0.07% / -0.30% / -0.07%
   * - global-route use, Metal2 / Metal3
     - 39.87% / 44.09%, no overflow
     - 40.08% / 44.44%, no overflow
   * - sign-off setup at slow / hold at fast
     - +0.393 / +0.044 ns
     - +0.325 / +0.050 ns
   * - router violations, antenna, DRC, LVS
     - none, pass, pass, pass
     - none, pass, pass, pass

The worst ``VDD`` drop is still at the west end of a rail west of the first
``VDD`` stripe, which keeps its direct stacks, so the straps move the tile's
worst figure little. Setup fell by 0.068 ns through about 116 more repair
buffers after global routing; the cause was not traced further. The record,
function and logic groups of sign-off did not run on this trial. The release
run rebuilt the tile with this grid (``runs/signoff_1_1.rst``).
