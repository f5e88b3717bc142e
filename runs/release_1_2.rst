Release 1.2
===========

Run 37 is the release run of release 1.2: ``make signoff`` at eight
threads in a fresh clone of commit cfed24b, placed beside the locked limits
so that sign-off's lock check applies. Its clock tree equals run 36's byte
for byte (``4_cts.odb`` MD5 4f5c0fde0fca2d3c067826c0be7a1758), and its
global route has no overflow, 10.4 ps of setup and 12.0 ps of hold, with
118 hold buffers.

Release 1.1's commit rebuilt
----------------------------

Run 38 checks that release 1.1's commit still rebuilds as it did. Two
clones of b7006da, at eight threads and at a lower priority beside run 37:

- ``make place`` from a clean clone: the synthesis, floorplan and placement
  databases equal release 1.1's byte for byte. The synthesis netlist
  differs only in the source paths of its attributes, which name the
  clone's folder.
- The clock tree and global route (``do-cts``, ``do-grt``) on release
  1.1's placed databases: ``4_cts.odb`` and ``5_1_grt.odb`` equal release
  1.1's byte for byte.

.. code-block:: text

   c284dac1e4910269219e627c289d64de  1_synth.odb
   92ca5b9b8368e5791c4a83842e27e4a8  2_floorplan.odb
   db022659ea366274e2505665db6d8a72  3_place.odb
   69d1e54f2cf6c414f1bdd8148709b0ac  4_cts.odb
   0749d84d2c48a5b48550f8410259af46  5_1_grt.odb

Detailed routing, the routed repair and sign-off of b7006da were not run
again: the machine holds one detailed route at a time, and run 37 needed
it. Release 1.1's routed and final databases were rebuilt byte for byte
once before, by run 25 from run 24's commit's flow inputs (release_1_1).
Run 37's placement is the same database (``3_5_place_dp.odb`` MD5
db022659ea366274e2505665db6d8a72), since the flow before the clock tree
did not change.
