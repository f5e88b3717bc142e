Release 1.0
===========

Release 1.0 is the layout of the closing run (signoff_closing), commit
77cc5a9, built by ``make signoff`` from a clean clone. That target also ran
``make handoff``, whose check passed on the written views:

.. code-block:: text

   tx_out clock-to-output at FF         tx_out[49]        -73.4 ps inside,    -10.0 ps allowed
   tx_out clock-to-output at SS         tx_out[231]       241.3 ps inside,    420.0 ps allowed
   check_handoff: pass

``signoff run signoff/turmeric.toml --release`` on the same layout, with six
threads:

.. code-block:: text

   SIGNOFF FAIL turmeric (not signed off): 22 passed; failed: ir, drc, slack, clocks,
   electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

With ``--release`` nothing may be open, so the pending misses count as
failures, and ir and drc fail only on their stale pending rows. The release
is not signed off; its open items are those of the closing run.
