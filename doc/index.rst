============
Clone engine
============

The clone engine turns clones of logical block ranges into reference-count
increments for the all-flash array controller. Its specification is made of
the chapters below. The plan gives the design, its floorplan and clocking, and
the ports and registers chapter gives what is seen at the boundary.

.. toctree::
   :maxdepth: 2

   plan
   interface
   bank
   walker
   commit
   models
   verification
   flow
   integration
   design_review
