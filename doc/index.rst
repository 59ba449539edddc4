ebp
===

``ebp`` is the embedding-bag pooling unit of a recommendation inference
accelerator, a flat hard macro on ASAP7 at 1.06 GHz.

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   design_review
   models
   release
