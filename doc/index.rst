=============
moneywort-eoc
=============

moneywort-eoc is the sparsified hit readout periphery of a 200 x 256 binary pixel matrix on IHP SG13G2.
Four hardened partitions read one column per cycle each, and the top merges their windows into framed
32-bit words for the serializer at 133 MHz.

.. toctree::
   :maxdepth: 2

   plan
   interface
   design_review
   constraints
   integration
   model_check
