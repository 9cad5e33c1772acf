.. ----------------------------------------------------------------------------
.. index.rst  Lastovo-RSD documents
.. ----------------------------------------------------------------------------

=====================
Lastovo-RSD Documents
=====================

Lastovo-RSD is the low-complexity Chase Reed-Solomon decoder of a 16-channel
cable receiver, built on IHP SG13G2 at 137 MHz.

.. toctree::
   :maxdepth: 2

   plan
   interface
   design_review
   port_note
   integration
