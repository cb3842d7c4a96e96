Colugo-RSU
==========

Colugo-RSU is the warp reduce-and-scan unit of the shader core, hardened on
ASAP7 at 1.125 GHz as a lane tile placed eight times under a top level with
eight SRAM banks.

.. toctree::
   :maxdepth: 2

   interface
   plan
   integration
   design_review
