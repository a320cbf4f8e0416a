===========
Oatmeal-STB
===========

Oatmeal-STB is the store buffer and drain arbiter of one core of a 96-core
total-store-order server processor, built on ASAP7 at 1.11 GHz. Its documents
are listed below.

* `Oatmeal-STB specification <specification.html>`_ covers the design, its
  pipelines, floorplan, clocking, power, resets and sizing.
* `Oatmeal-STB interface <interface.html>`_ specifies every port and register
  and the outcome of requests that meet.
* `Oatmeal-STB design review <design_review.html>`_ lists the review findings,
  their fixes and the tests that cover them.
* `Oatmeal-STB integration notes <integration.html>`_ give the pins, clocks,
  resets, scan, supply and hand-off views for a chip team.
* `Oatmeal-STB release notes <release_notes.html>`_ give each release with its
  runs, checksums and sign-off, the checks and targets, and the open items.

.. toctree::
   :hidden:
   :maxdepth: 1

   specification
   interface
   design_review
   integration
   release_notes
