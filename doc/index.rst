Gossan-ZFB
==========

Gossan-ZFB is the wide-tele zoom fusion block of a phone camera ISP, built in
ASAP7 at 1.0 GHz as a two-level hierarchy of four search tiles, one blend
partition and a top.

.. toctree::
   :maxdepth: 1

   specification
   interface
   plan
   integration
   design_review
