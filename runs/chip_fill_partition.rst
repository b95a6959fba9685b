Fill over viterbi_acs and the minimum-area markers
==================================================

The chip's last full sign-off (run record, chip closure) ran the extra rules on
the finished GDS and found minimum-area markers inside viterbi_acs, which it
does not count because the partition is a black box at the top. We had put
them down to the top's fill, which enters the partition's outline on Metal2 to
Metal5. This run checked that diagnosis on the same layout (commit ea6ba04 in
the table of runs, scripts of commit a8dd134), and found the finished GDS
itself free of them.

What the tool said
------------------

The sign-off's log of the extra rules::

    Rule M2.d: 116 error(s)
    Rule M3.d: 23 error(s)
    Rule M4.d: 3 error(s)

All 142 markers lie inside the partition's outline, (1727.52, 654.72) to
(2212.515, 1139.715) um. The records before this one counted 141 (22 of them
M3.d) on the first pass. Each is a via's landing pad or a short patch standing
alone, for example the Metal2 pad of 0.21 x 0.29 um (0.061 um2) at
(2075.895, 1092.215) um.

Diagnosis
---------

- M2.d, M3.d and M4.d read the drawn metal alone (datatype 0). Fill is drawn on
  datatype 22, so it can neither make nor break these rules.
- In the finished GDS the pad at (2075.895, 1092.215) um overlaps the router's
  patch of 0.2 x 0.57 um (a ``RECT`` of the partition's DEF). Every one of the
  142 marker shapes lies inside a merged shape of at least 0.146 um2 there.
  Inside the outline the finished GDS holds no Metal2, Metal3 or Metal4 shape
  under 0.144 um2 (30,505, 16,868 and 5,054 merged shapes).
- Sign-off's flattened copy of the chip, in which it checks the black box's
  metal against the top's shapes, holds only part of the partition's metal.
  There, 645 of the partition's 14,465 Metal2 patches are missing, with some of
  its wires, and each marker is a shape whose neighbouring patch or wire is
  missing. Sign-off's own run on the partition found no M2.d, M3.d or M4.d
  marker.

So the markers belong to sign-off's view of the black box and not to the
layout that is released.

What we ran
-----------

- ``flow/baitfish_rx/gds_finish.sh`` on the flow's ``6_final.gds`` into a
  scratch folder: 263 s (seal ring 10 s, fill the rest). The result is the same
  layout as the sign-off's ``6_finished.gds`` (KLayout's layout comparison).
  Only the time stamp in the file differs.
- A cut of the finished GDS at the partition's outline plus 50 um, made with
  ``Layout.clip`` in KLayout's Python (6 s).
- The kit's main deck (``ihp-sg13g2.drc``) and its extra rules
  (``sg13g2_maximal.drc``) on the cut, flat, 4 threads. The main deck took
  296 s and the extra rules 846 s.
- The same extra rules on a bad input: the cut of a copy with the one Metal2
  patch at (2075.9, 1091.79) um taken out of viterbi_acs (797 s).

Clipping leaves slivers at the cut's edge, so we judge only the markers more
than 2 um from it. We did not run the full chip again, because the layout is
the one that sign-off checked.

Results
-------

================================  ===============  =================  ==============
markers                           sign-off's view  cut, finished GDS  cut, bad input
================================  ===============  =================  ==============
M2.d, M3.d, M4.d in the outline   142              0                  1 (M2.d)
main deck, 2 um or more inside    not counted      0 of 5,110         not run
extra rules, 2 um or more inside  not counted      0 of 4,864         1 of 4,865
================================  ===============  =================  ==============

The bad input's one marker is M2.d on the pad at (2075.895, 1092.215) um, the
first of the sign-off's markers. Every other marker of both decks lies within
2 um of the cut's edge, and none lies within 10 um of the partition's outline.

Density
-------

The fill stays as it is. Inside the outline the partition draws 10.98% of
Metal2. With no fill there, the first pass left three 800 um windows over the
partition and the east banks at 24.8% against the 25% of M2Fil.h (run record,
chip sign-off). The top's fill takes the partition's metal on Metal2 to Metal5
shape by shape and keeps the same clearances as elsewhere.

Coverage inside the partition's outline, drawn and fill:

==========  =======  ======  ======
layer       drawn    fill    total
==========  =======  ======  ======
Activ       34.28%   0       34.28%
GatPoly     17.40%   0       17.40%
Metal1      29.48%   1.69%   31.16%
Metal2      10.98%   15.51%  26.49%
Metal3      15.42%   13.15%  28.57%
Metal4      8.13%    25.82%  33.95%
Metal5      9.42%    30.20%  39.62%
TopMetal1   11.34%   1.60%   12.94%
TopMetal2   5.90%    29.60%  35.50%
==========  =======  ======  ======

The kit's density deck ran in that sign-off on the same layout (840 s, one
thread) and found no marker. Its global figures are Activ 38.86%, GatPoly
16.53%, Metal1 46.58%, Metal2 38.51%, Metal3 49.12%, Metal4 51.62%, Metal5
53.38%, TopMetal1 44.09% and TopMetal2 43.89%.

What was not checked
--------------------

- The density deck was not run again, since the layout did not change.
- The cut leaves out the rules that need the whole die (density, seal ring).
