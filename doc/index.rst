Jeromite-FDE
============

.. toctree::
   :maxdepth: 2

   spec
   interface
   solver
   integration
   stall_net
   design_review
   releases
