Manas-ACL
=========

Manas-ACL is the stateful ingress ACL of one switch pipeline in ASAP7 at
1.0 GHz. It looks up one 256-bit header a cycle in four ACL stages, returns one
32-bit action per header, and counts packets, bytes and bursts for every rule.

.. toctree::
   :maxdepth: 2

   plan
   interface
   budgets
   integration
   design_review
