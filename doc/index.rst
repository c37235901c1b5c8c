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
   exceptions
   verification
   design_review
