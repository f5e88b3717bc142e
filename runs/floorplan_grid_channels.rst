Power grid: M8 straps over the cell rows
=========================================

The first grid put horizontal M8 straps and vertical M9 straps over the whole
core and connected the M2 rails to M9 through via stacks. ``pdngen`` stopped
in the floorplan stage of the stand-in design:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (2.1600, 93.9510) - (253.8000, 98.2890) on M2 for nets: VDD, VSS
   [WARNING PDN-0178] Remaining channel (72.1980, 4.0410) - (183.7620, 8.3790) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

M8 runs parallel to the rails, so every rail under an M8 strap lies under
metal of one net or the other along its whole length, and its stack to M9 can
never pass. A second fault showed once M8 was left out: the M9 straps at 20 um
per net left the 12 um row segments west of the delay-line RAMs and the 4 um
segments in the RAM channels without a strap of one net (``check_power_grid``
reported the taps and cells there as unconnected).

The grid now keeps M8 to the memories, where there are no rows, and connects
the macros' M4 pins to it. The macro keep-out in x went from 2 to 4 um, so the
8 um channels and the 4 um gaps between macros hold no rows at all.

With M9 at 10 um per net the stand-in and the first full run passed, but the
second full run, on a 275.40 um core, failed the placement check:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VSS at (255.036um, 2.928um) - (263.300um, 3.024um), layer: M4.
   FAIL check_power_grid VSS: PSM-0069

The M8 stripes of a macro grid end at the macro's edge, and the 8.36 um
reorder RAM then fell between two VSS straps (253.36 and 263.36 um), so none
of its VSS pins reached the mesh. At 8 um per net the gap between two straps
of one net is 6.4 um, less than any macro's width, so every memory is crossed
by both nets wherever it stands.

=================================== ============= ============= =============
figure                              first grid    10 um M9      8 um M9
=================================== ============= ============= =============
``pdngen``                          PDN-0179      completes     completes
``check_power_grid`` on run 2       not reached   VSS fails     both pass
unconnected M4 macro pin shapes     not reached   146           0
M2 to M9 stack width                6 cuts        2 cuts        2 cuts
=================================== ============= ============= =============

Not checked: DRC of the grid's vias (the stack cut pitches follow the
platform notes, 78 nm on V6 and 114 nm on V8).
