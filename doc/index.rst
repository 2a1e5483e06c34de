pelmo-rcc
=========

pelmo-rcc is the reference colour comparator of the packaging-press
inspection ASIC, built on IHP SG13G2 with a 100 MHz pixel clock.

.. toctree::
   :maxdepth: 2

   specification
   interface
   lane
   constraints
   stagger
   flow
   refit_model
   design_review
   verification
   integration
   release
