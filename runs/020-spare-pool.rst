.. ============================================================================
.. 020-spare-pool.rst : run 020, the spare pool and its mapping trials
.. ============================================================================

=====================================
020 Spare pool and mapping trials
=====================================

Run 020 gives the base revision its spare pool (specification, section
9.1) and maps the MEAN_SHIFT change onto the placed pool before the base is
routed (section 9.2). Synthesis and floorplan are those of release 1.1,
rebuilt unchanged. Placement and the tree ran at 8 and 6 threads, routing
at 8. Every figure below is a placement estimate after the tree at SS,
read by ``make spare-trial`` beside the base's own paths on the same
estimates, unless it says otherwise.

Trials
======

Three pools were placed and each was taken through the tree. The change
was mapped onto each, as the following table shows. The base's own worst
setup slack on the same estimates was +1.3 ps on the second pool and
+1.1 ps on the third (release 1.1 signed off +17.6 ps from such a start).

.. list-table:: Mapping trials after the tree, SS, placement estimates.
   :header-rows: 1

   * - trial
     - pool
     - into ``u_blend/target``
     - into ``rd_value[8]``
     - cause found
   * - 1, whole detail test mapped (161 cells), cells at the mean of their
       connections
     - 10 threshold islands, 7 at spread and var_thresh, 3 at target
     - -473.5 ps
     - -68.0 ps
     - nets of 12 to 17 fF between islands on x1 cells, a mean_shift QN
       with 15 loads (110 ps), and the result crossing 60 um on a NOR2
       (152 ps). The clock wires were read at the platform's RC, so this
       row is not on the same footing as the next ones.
   * - 1b, the same, cells taken in order of depth
     - the same
     - -2,334.5 ps
     - not read
     - buffers taken far from their drivers lengthened every net
   * - 2, the comparison alone (139 cells) beside its sources, a NOR2
       clear beside each target flip-flop, a spare buffer within 6 um of
       the driver on long or wide nets
     - re-derived for it: 9 threshold islands, 1 target island
     - -129.9 ps, -108.0 ps with the mean_shift outputs buffered
     - -99.1 ps
     - about 19 levels from a mean_shift QN through the shifter, and the
       read-back's new loads on the address registers took the base's
       own rd_value[5] path from +15.4 to -81.6 ps
   * - 3, the changed RTL stores the mean term already shifted (82 cells
       in the comparison, 49 in the shift of mean_s10's input); MEAN_SHIFT
       write copied from prog_gain_shift[0] and read through the base's
       SHIFTS read select
     - re-derived for it (section 9.1), register islands at the address
       registers, prog_gain_shift and rd_value
     - +16.7 ps
     - -9.9 ps (the base's rd_value[5] stays +15.4 ps)
     - the read-back's AO21 adds about 35 ps after the base's own next
       value of rd_value[8]

The third pool is the one routed. Its threshold paths meet with 15.6 ps over
the base's own worst on the same estimates, and the read-back misses it by
11.0 ps. Release 1.1's base moved from an estimate of this kind to +17.6 ps
at sign-off, so the read-back is expected near +6 ps. The pool was not
moved for it, because routing had started.

The second trial's line from the trial log shows the first two stages of the
threshold path:

.. code-block:: text

    14   12.8  140.2  110.0  443.8 ^ spare_threshold4_SDFHx1_1/QN (SDFHx1_ASAP7_75t_SL)
     7    8.1   95.8   58.8  502.6 v spare_threshold2_INVx1_5/Y (INVx1_ASAP7_75t_SL)

The shift loads only with a first pixel at stage 9, which also loads the
mean term (``slot_first`` is ``slot_valid`` and the first flag, shifted
alike), so storing the term already shifted gives the same targets. The
changed revision's bench passed 16 of 16 items with the new patch
(``make eco-bench``).

Pool
====

The placement log gives the pool as placed:

.. code-block:: text

   spares: 9 threshold islands near 94.7 108.0 um
   spares: 1 target islands near 81.2 41.1 um
   spares: 1 mean islands near 169.6 98.8 um
   spares: 2 context islands near 82.0 107.4 um
   spares: 1 register islands near 83.3 212.0 um
   spares: 1 register islands near 82.4 134.1 um
   spares: 1 register islands near 79.9 176.2 um
   spares: 30 general islands on a 29 um grid
   spares: 46 islands, 1337 spare cells

``make check-floorplan`` passed on the placed pool, and its test found the
four faults of ``tests/cases/spare_faults.tcl``. Global routing of the
first pool's base had no overflow with 741,626 um of wire (release 1.1:
734,391 um).

Not run
=======

The routed base with the third pool, its sign-off and the metal-only change
on it. Run 021 (``runs/021-pool-base.rst``) rebuilds this pool in a clean
clone and carries them on.
