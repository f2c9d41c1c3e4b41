Jeromite-FDE
============

.. toctree::
   :maxdepth: 2

   spec
   interface
   solver
   integration
   design_review
