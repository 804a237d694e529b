Buckie-DPP
==========

Buckie-DPP is a four-lane neutron time-of-flight pulse processor in IHP SG13G2 with a 140 MHz core clock. The specification fixes the function, the timing budgets and the physical plan, the interface note gives everything visible at the chip and lane ports, and the integration notes list the views handed to chip integration.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   design_review
   release
