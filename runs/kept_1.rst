Released layouts kept while the column count became a parameter
===============================================================

The 512-column part made the column count a parameter of the RTL in rtl/.
Synthesis names follow the RTL's structure and the released layouts are
rebuilt from synthesis and held to recorded checksums, so equivalence alone
would not keep them (review row R82). Before the parameter went in, every RTL
file as revision 3 released it was copied to rtl/revision3, and
design.json and design_111.json were pointed at those copies. The released
parts' synthesis, the planted-fault runs, the pad list and the floorplan
check now read only kept files (``RTL_DIR``), and rtl/ serves the
512-column part through design_512.json.

Netlists
--------

Right after the copy (commit 5f1dd44), and again after synthesis learned to
read the 512x16 macro and the build's defines (aaa99e7), the base, revision
2 and revision 3 netlists of the 100 MHz part, the grade and the compact
part synthesized byte-equal to those of a fresh clone of 04376e6, the
release's records.

``make equiv-kept`` synthesizes rtl/ at its default of 256 columns with its
own hints and proves it equal to the kept revision 3 RTL. It gave exit 0 on
the RTL of 11fdf29 (30,856 cells at 256 columns):

::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace

A first form that put the four released banks into a generate loop left the
proof undecided (exit 2), because the checker could not pair the renamed
registers, so banks 0 to 3 keep their released names and banks 4 to 7 stand
in a block of their own.

GDS in fresh clones
-------------------

``make check-records`` (``PART=111`` and ``PART=compact`` for the other
parts) builds each released part from synthesis to every GDS that its
release stands on and compares each with its record. Each run was made in a
fresh clone with an empty build folder and an empty home, the three side by
side.

================  ====================  =====================  ==============================================
run               part                  time                   GDS equal to its record
================  ====================  =====================  ==============================================
5f1dd44           100 MHz part          18 min                 base 40ab97e5..., revision 2 f002e2f1...,
                                                               revision 3 ebc6f158...
5f1dd44           111 MHz grade         14 min                 revision 2 9146f23c..., revision 3 61598efd...
5f1dd44           compact part          9 min                  revision 2 25be2ef6..., revision 3 30f17fd1...
layout scripts    100 MHz part          17 min                 base, revision 2, revision 3
of the first
512 pass
layout scripts    111 MHz grade         13 min                 revision 2, revision 3
of the first
512 pass
layout scripts    compact part          8 min                  revision 2, revision 3
of the first
512 pass
================  ====================  =====================  ==============================================

The second set ran on the working tree with the 512-column part's clock,
spare and report changes (a snapshot before they were committed); every
layout script change is read from a setting that only the 512-column part
sets, so the released parts' steps run as before. The released parts'
whole sign-off was not repeated, since their GDS are equal to the signed-off
ones.
