Glassfish-ADU
=============

Glassfish-ADU is the accelerator dispatch unit of a packet processor's core
cluster, built in ASAP7 for 850 MHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   partitions
   budgets
   integration
   design_review
