paulownia-sga
=============

paulownia-sga is the packet-memory scatter-gather alignment engine of a four-cluster network processor, built on IHP SG13G2 at 115 MHz. It reads and writes header windows of up to 32 bytes at any byte offset in chains of 64-byte cells, held in sixteen 512x64 SRAM banks across four memory channels.

.. toctree::
   :maxdepth: 2

   specification
   interface
   microarchitecture
   models
   design_review
   integration
   rebank_note
