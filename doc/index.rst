Frame mapper and interleaver
============================

.. toctree::
   :maxdepth: 2

   specification
   interface
   floorplan
   clocking
   budgets
   design_review
   integration
   eco
