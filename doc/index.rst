XTC canceller
=============

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   power
   speed_grade
   wide_outline
   power_tile
   power_top
   eco
