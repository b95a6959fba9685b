RC correlation: the flow's wire estimate against the sign-off extraction
========================================================================

The balanced chip's sign-off (chip closure record, Sign-off of the chip) left
45 pins over the capacitance limit and 52 over the slew limit at the slow
corner::

    fail slew/func/slow_1p08V_125C: 52 pins over; worst u_core.u_crossbar.banks[7].registers.sram_wdata[13]$_DFF_PN0_/D 3.517 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 45 pins over; worst u_core.u_crossbar.banks[2].registers.return_data[21]$_DFF_PN0_/Q 448.6 fF (at most 300)

Nearly all of them drive long crossbar nets, which the repair after global
routing (``post_grt.tcl``, 30% margins on slew and capacitance) had judged
within the limits. We compared the flow's estimate with the sign-off
extraction net by net on that same layout, and fitted the per-layer values
that make the two agree. ``scripts/rc_correlation.py`` made every figure
below and wrote ``flow/baitfish_rx/layer_rc.tcl`` (commit 47e2c62)::

    openroad -python -no_init -exit -threads 4 scripts/rc_correlation.py

Method
------

The script reads three inputs from the build of the balanced chip:

- the routed database (``6_final.odb``), the one that sign-off extracted. Each
  net's length per layer is summed over its wire segments, centre to centre,
  and its vias are counted per cut layer. Signals route on Metal2 to Metal5
  only, and the script fails on any length elsewhere.
- the sign-off SPEF of the slow and fast corners. A net's capacitance is its
  D_NET total, which holds ground and coupling capacitance and no pin
  capacitance. Its resistance is the sum of all its resistors, not the path
  from the driver to the farthest sink.
- the database after global routing (``5_1_grt.odb``), as the repair hook left
  it. A session with the flow's corners and libraries sources the platform's
  ``setRC.tcl`` and writes ``estimate_parasitics -global_routing -spef_file``.
  That SPEF holds no pin capacitance either, so pin capacitance is left out of
  both sides alike.

The fit is an unweighted least-squares fit over the 25,539 signal and clock
nets that are at least 20 um long, so the long nets dominate it. Capacitance
is fitted as the sum of each layer's length times its value, and resistance
likewise with a further value per via. Each corner is fitted to its own SPEF.
The lumped ``set_wire_rc`` values, which the placement estimate uses, are the
fitted layer values weighted by the layer use of the routed chip's signal nets
(Metal2 to Metal5: 0.20, 0.36, 0.25, 0.20) and clock nets (0.30, 0.43, 0.18,
0.10). The script then sources the file it wrote after the platform's values,
in the same session, and estimates again. The figures marked "fitted" come
from that second estimate.

Fitted values
-------------

Capacitance is in fF/um, resistance in ohm/um or ohm per via. The platform
gives one value for every corner, and the fitted resistance is the same at
both corners.

======  ==========  =============  =============  ==========  ========  =============
layer   platform C  fitted C slow  fitted C fast  platform R  fitted R  routed length
======  ==========  =============  =============  ==========  ========  =============
Metal2  0.169       0.161          0.127          2.54        0.434     730,754 um
Metal3  0.183       0.201          0.158          1.54        0.440     1,284,217 um
Metal4  0.166       0.183          0.144          0.631       0.437     861,078 um
Metal5  0.0857      0.231          0.181          0.684       0.440     686,000 um
Via1                                              2.0         20.1      121,727 vias
Via2                                              2.0         20.1      140,586 vias
Via3                                              2.0         20.1      33,216 vias
Via4                                              2.0         20.1      11,718 vias
signal  0.173       0.195          0.153          2.07        0.438
clock   0.145       0.189          0.148          2.49        0.438
======  ==========  =============  =============  ==========  ========  =============

Metal2 to Metal4 are within about 10% of the platform. Metal5 is 2.7 times the
platform's value, and Metal5 is the layer on which every crossbar wire crosses
the banks. Resistance is the same on every layer in the extraction and each via
costs 20 ohm, the cut resistance that sign-off sets. The platform's wire
resistance is 1.4 to 5.8 times higher, and its vias 10 times lower. The sign-off
SPEF of the three corners is one extraction with its capacitance scaled (1.12
slow, 0.88 fast), so the fast values are the slow ones times 0.786 and the
resistance does not change with the corner.

Estimate against extraction
---------------------------

Extracted over estimated capacitance at the slow corner, on global routes:

==================  ======  ===================  ===================
nets                count   platform values      fitted values
==================  ======  ===================  ===================
all in the fit      25,539  0.89 (0.58 to 1.44)  0.86 (0.57 to 1.15)
routed over 500 um  1,296   1.50 (0.88 to 2.63)  1.01 (0.73 to 1.20)
==================  ======  ===================  ===================

On short nets the global routes' pin stubs make the estimate higher than
extraction, with either set of values. Resistance of the nets over 500 um goes
from 0.97 (0.51 to 1.46) to 0.94 (0.83 to 1.21). The placement estimate of the
nets over 500 um goes from 1.39 to 1.23, because Steiner trees are shorter
than the routes.

Every net with a pin in the sign-off's slow capacitance or slew report of the
functional mode, apart from the pads' board side, is listed by the script (54
nets). The ten largest and the SRAM output net:

========================================================  ===========  ==============  =============  =====  ===========  =====
net                                                       routed (um)  extracted (fF)  platform (fF)  ratio  fitted (fF)  ratio
========================================================  ===========  ==============  =============  =====  ===========  =====
``net19700``                                              2,126        443.2           296.3          1.50   447.2        0.99
``net19881``                                              1,932        441.4           227.4          1.94   411.6        1.07
``u_core.u_crossbar.banks[2].registers.return_data[21]``  1,739        440.8           191.5          2.30   372.4        1.18
``net16176``                                              1,771        425.8           206.3          2.06   384.1        1.11
``u_core.u_crossbar.banks[3].registers.return_data[0]``   1,727        406.3           222.2          1.83   369.9        1.10
``u_core.u_crossbar.banks[2].registers.return_data[14]``  1,496        382.4           179.6          2.13   318.2        1.20
``u_core.u_crossbar.banks[2].registers.return_data[16]``  1,520        376.1           175.1          2.15   324.4        1.16
``u_core.u_tracker.result[25]``                           1,881        373.5           282.8          1.32   384.2        0.97
``_015033_``                                              1,638        372.6           205.8          1.81   350.1        1.06
``u_core.u_crossbar.banks[3].registers.return_data[30]``  1,552        372.5           176.4          2.11   336.0        1.11
``u_core.u_viterbi_control.metric_macro.rdata[41]``       425          94.9            75.5           1.26   87.7         1.08
========================================================  ===========  ==============  =============  =====  ===========  =====

Over all 54 nets the ratio was 1.18 to 2.30 with the platform's values and is
0.86 to 1.23 with the fitted ones, inside the 30% margin of the repair. With
the platform's values 9 of the 54 nets had more than 210 fF of wire alone (the
300 fF limit less the margin), against 50 with the fitted values. The other
four are nets whose misses are slew at SRAM input pins (0.595 ns limit) or at a
weak driver, and the SRAM output net, whose fitted 88 fF is over its own 64 fF
limit. The 9 nets over 210 fF with the platform's values point to a second
gap, which we did not trace. The hook's last step is a full global route after
the last repair, so nets that it routes anew are not repaired again.

Using the values
----------------

``layer_rc.tcl`` sets Metal2 to Metal5 and Via1 to Via4 for the corners slow
and fast, so it must follow the platform's ``setRC.tcl`` and not replace it
(the flow's ``LAYER_PARASITICS_FILE`` replaces it). It should be sourced after
``setRC.tcl`` and before ``estimate_parasitics`` in the clock tree hooks, the
repair hook after global routing and the ECO sessions (``shift_hold.tcl``).
Stages outside those hooks, such as the resizing after placement, keep the
platform's values. We have not wired the file into the flow.

What was not checked
--------------------

- The chip was not built again with the fitted values, so whether the repair
  then meets the limits at sign-off is open.
- Resistance is compared as the sum of a net's resistors, not as the path to
  its farthest sink, which sets the slew there.
- One value per layer leaves a spread of 0.73 to 1.20 on long nets. We did not
  separate Metal5 over the banks from Metal5 beside the grid's stripes.
- The typical corner was not fitted, since the flow times the slow and fast
  corners only.
- The ECO sessions extract with the platform's rules file, which is the same
  file as the one that sign-off uses, and scale capacitance by corner as
  sign-off does; their slacks then agree with sign-off's to the picosecond
  (chip ECO record).
- The script was seen to fail on a missing SPEF and on a SPEF with a resistor
  line cut short (``RC-CORRELATION FAIL``, exit status 1).
