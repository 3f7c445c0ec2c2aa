=================
Linseyan-HFC docs
=================

Linseyan-HFC is the HTTP flood classifier of a 400 GbE DDoS appliance, built in
ASAP7 at 1.0 GHz as four lane partitions and a top level.

* `Specification <specification.rst>`_: the design, its pipeline, sizes,
  floorplan, clocking, power grid and test.
* `Interface <interface.rst>`_: ports, registers, and the outcome where
  requests meet on one resource.
* `Integration notes <integration.rst>`_: views, clocks, resets, placement,
  port budgets and test access for chip integration.
* `Design review <design_review.rst>`_: the cases found in review, their fixes
  and the runs that cover them.
