Exception reasons read by the early sign-off
============================================

The first ``signoff run signoff/turmeric.toml --early`` on the placed database
failed one check:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed, 134 s
           fail reasons: 1 of 10 exceptions have no reason (a comment of three
           words or more right above or after it, or -comment): set_max_delay
           at constraints/turmeric.sdc:133

The crossing exceptions stood in one block, each with its comment right above
it. The comment of the fabric-to-core ``set_max_delay`` also stood right after
the core-to-fabric ``set_false_path -hold``, and the check gave it to that
line. A blank line now separates every exception with its comment from the
next, in the test controls, the resets and the crossings.

================================ =================== ===================
figure                           before              after
================================ =================== ===================
exceptions                       fail (1 of 10)      pass
sdc, constrained                 pass                pass
verdict                          SIGNOFF FAIL        SIGNOFF PARTIAL
================================ =================== ===================
