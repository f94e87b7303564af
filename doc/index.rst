douro-zrop
==========

douro-zrop is the reversed-Z depth test array of one memory channel, built as
a top ``zrop`` with ten SRAMs over eight copies of the hardened tile
``zrop_tile``.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
