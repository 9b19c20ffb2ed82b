Destage engine
==============

- `Specification <specification.rst>`_: the design, its pipeline, budgets, floorplan
  and clocking
- `Interface <interface.rst>`_: ports, registers, packets, records, TAP and resets
- `Models <models.rst>`_: findings of the Murphi models
- `Design review <design_review.rst>`_: review findings, fixes and the runs that
  cover them
- `Integration notes <integration.rst>`_: what the chip must provide and receives
- `Production test <test.rst>`_: TAP instructions, scan chains and memory BIST for
  the test house
