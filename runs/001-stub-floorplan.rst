.. ============================================================================
.. 001-stub-floorplan.rst : floorplan scripts debugged on the port stub
.. ============================================================================

==============================
001 Floorplan on the port stub
==============================

The port stub (ports, the 21 wrappers and a few flip-flops) was run through
synthesis and floorplan to debug the macro, pin, grid and scan scripts before
the full RTL landed. The outline used the planned 7,000 um2 of cells, which
gave a core of 180.792 x 182.25 um with the waist held at its 14.04 um
minimum.

Synthesis removed every SRAM whose read port the stub left unused (7 of 21
remained). ``flow/synth_macros.tcl`` now keeps the macros and their wrappers.

The flow checks then stopped the floorplan three times, each on a real fault:

- ``place_macro`` snaps a macro to the M4 tracks, which moved the upper macro
  of each north stack 6 nm past the core edge, and the correction made it
  overlap the lower one (``macro g_line\[1\].u_sram/u_macro overlaps
  g_line\[0\]...``). The tier bases are now computed on the track grid, 24 nm
  past a multiple of the 48 nm pitch for the flipped north tier.
- The swapped scan flip-flops left SI open until stitching, which the timer
  reported as ``There are 11 unconstrained endpoints``. Each SI now reads its
  own QN until the chains are stitched.
- The grid check reported every unplaced tie cell as unconnected
  (``PSM-0069 Check connectivity failed on VDD``). The check now runs on the
  fixed cells only, since movable cells have no legal position before
  detailed placement.

A fourth fault was found by ``scripts/check_floorplan.tcl``: the halos stood
on the backs of the macros, because odb keeps a halo in the master's frame and
reorders a box given from the halo to 0. A box from -1.08 to 0 um now puts the
halo on the pin face in every orientation.

Global placement of the stub diverged twice (``GPL-0305 RePlAce diverged``)
after about 5 minutes, with 150 movable cells in 13,000 um2 of rows and the
overflow stuck near 0.5. This was not pursued, because the stub has almost no
logic. Pins are now placed in the floorplan, so the pass without pins is
skipped.

The following table gives the floorplan figures before and after the fixes.

=====================================  ===============  ===============
Figure                                 First floorplan  After the fixes
=====================================  ===============  ===============
Macros placed                          7                21
Macro overlaps                         4                0
Unconstrained endpoints (func)         11               0
Halos on pin faces                     0 of 21          21 of 21
Floorplan checks (func and shift)      fail             pass
=====================================  ===============  ===============

Not checked on the stub: placement, utilization (1.2% of the rows) and the
chains, which need the full design.
