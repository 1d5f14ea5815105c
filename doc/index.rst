Burrow-FMC
==========

Burrow-FMC compacts multisample tiles between the L2 render cache and the
memory fabric. These documents describe the block, its ports and how it is
built and checked.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
   model_checking
   flow
   flow_top
   spares
   metal_change
   verification
   releases
