Fredonia-GSE
============

Fredonia-GSE is the gather-scatter engine of the near-memory DIMM buffer chip, built on ASAP7 for the long-life
grade at 800 MHz.

.. toctree::
   :maxdepth: 2

   plan
   interface
   microarchitecture
   integration
   design_review
