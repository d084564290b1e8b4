.. ============================================================================
.. 003-base-taps.rst : cell count at both BASE_TAPS ends, ECO trial
.. ============================================================================

=============================================
003 BASE_TAPS and the functional-change trial
=============================================

The full RTL was synthesized with the flow's settings (ORFS asap7,
hierarchy kept, SS libraries, inferred clock gates) at both ends of the
accepted BASE_TAPS range, to set the sizing parameter nearest to the
planned 50,000 instances. The stock ABC speed script was in use.

=========  =========  ===================  ======================
BASE_TAPS  Cells      Area with macros     Base filter (own area)
=========  =========  ===================  ======================
25         94,400     29,054 um2           4,185 um2
9          80,076     27,228 um2           2,420 um2
=========  =========  ===================  ======================

No setting reaches 50,000, because the line store's barrel rotator and
word banks (10,000 cells), the blend (14,400) and the 1,728 table
flip-flops of the register block are already 40,000 cells without the
base filter. The function is not cut, so BASE_TAPS is set to 9, the
smallest setting, and the twelve bench runs pass with it. Standard-cell
area is about 10,000 um2, against the plan's estimate of 7,000 um2, which
the outline derivation takes up.

A trial of the functional change (``eco/mean_threshold.patch``) on the
same RTL gave 80,621 cells against 80,076. The blend grew by 502 cells,
but modules whose RTL did not change moved by up to 170 cells between the
two runs, so a synthesis trial cannot resolve the 300-instance limit. The
patch needs nine programmed, active and output-context flip-flops, three more
in the blend, two 10-bit pipeline registers for the mean, a 10-bit shifter
and a 17-bit adder. The count on the routed database comes from the ECO
script itself.
