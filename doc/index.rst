Rawanga-XBAR
============

Rawanga-XBAR is the request crossbar on the logic die of a stacked-DRAM cube, built in ASAP7.
Four links bring packets from their PHYs and sixteen vault ports hand them to the vault
controllers, at one beat per link clock on every link.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   design_review
   model
