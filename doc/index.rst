Brookite-VMB
============

.. toctree::
   :maxdepth: 1

   specification
   interface
   replay
   pipeline
   channel
   integration
   verification
   design_review
