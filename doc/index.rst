Nahcolite-XBR
=============

Nahcolite-XBR is the eight-port message router core of the emulation board
interconnect chip, built from four port tiles around a shared spine in IHP
SG13G2 at 117.5 MHz.

.. toctree::
   :maxdepth: 1

   specification
   interface
   integration
   design_review
   constraints
   model
   testbench
   units/ingress
   units/matcher
   units/egress
   units/registers
   units/clock_stop
   own_checks
   release_notes
