===========
Moraine-TnL
===========

.. toctree::
   :maxdepth: 1

   specification
   integration
   interface
   resets
   fifo
   decoder
   sequencer
   microcode
   lane
   newton
   formatter
   verification
   design_review
