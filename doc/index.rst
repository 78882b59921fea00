Loge gateway
============

.. toctree::
   :maxdepth: 2
   :caption: Specification

   spec_overview
   spec_scheduler
   spec_flow
   spec_buffer
   spec_latency
   spec_clocks
   spec_recovery
   spec_slowpath
   spec_floorplan
   pins

.. toctree::
   :maxdepth: 2
   :caption: Interfaces and verification

   formats
   interface
   operation
   io_budgets
   testplan
   verification
   models
   design_review

.. toctree::
   :maxdepth: 2
   :caption: Hand-off

   handoff
   unit_resources
