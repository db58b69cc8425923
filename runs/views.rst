.. ============================================================================
.. views.rst  Hand-off views of the final layout, read back and timed
.. ============================================================================

Hand-off views of the final layout
==================================

The hand-off views were built from a saved copy of the final layout,
``build/snap/run1`` (``final.odb``, ``final.def``, ``final.gds``, written at
10:56 by the production flow while its scripts held changes not yet
committed). They were read back against that layout with the new
``make check-views``, and the clock and reset arrivals were measured on it
with ``make clock-figures``. The Liberty views now exist for the shift mode
beside the functional one at every corner.

On the layout of release 1.0 (build R13, commit ``42cc755``, final DEF
``d00a34f1``), the readback passed all 41 of its items (``make
check-views VIEW_TIMING=build/signoff/d2d`` in the clean clone, with the
port timing of the release's recording run). The worst port
timing differences, view less sign-off or session, are given in the
following table for the slow, typical and fast corner.

===================================== ========================== =========================
Item                                  Worst difference           Bound
===================================== ========================== =========================
func setup, 106 inputs                -0.043 / -0.025 / -0.009   0.160 / 0.128 / 0.104 ns
func output, 65 outputs               +0.092 / +0.059 / +0.041   0.289 / 0.204 / 0.156 ns
shift setup, 16 scan inputs           -0.055 / -0.032 / -0.018   0.193 / 0.147 / 0.121 ns
shift output, 16 scan outputs         +0.083 / +0.053 / +0.037   0.297 / 0.209 / 0.159 ns
output load axis start, func          0.0033 / 0.0029 / 0.0026   0.010 pF
output load axis start, shift         0.0022 / 0.0020 / 0.0017   0.010 pF
===================================== ========================== =========================

On the first candidate layout (commit ``2db8a73``) the same check had
failed 6 of 35 items, and both causes are now found.

- ``test_valid``, setup: sign-off's report names one start for each
  endpoint. The worst endpoint of ``test_valid``,
  ``u_stream_input.clockgate$_30/GATE``, has ``ref_valid`` as its worst
  start there, so ``test_valid``'s own worst path was not in the report,
  and the check compared the view with a path 0.41 ns better. The view was
  right (0.055 ns from its session). Each view's session now writes the
  worst setup path of every port (``work/d2d_MODE_CORNER_ports.tsv``), and
  an input whose worst endpoint has another start in sign-off's report is
  held to that session instead: one input at the slow and typical corners
  of the release.
- ``scan_out``, shift: the scan outputs' buffers stood by the ends of their
  chains, up to 1,106 um from their pins, so 0.20 pF of wire lay between
  buffer and pin. The timing model puts that wire into the start of the
  output's load axis (0.2011 pF at ``scan_out[15]``), and a chip-level
  timer, which adds only the load outside, extrapolates below the table:
  the view gave 2.885 ns where the block has about 3.47 ns (0.42 ns
  optimistic at the slow corner, not pessimistic as first written). The
  layout now puts each port's cell at its pin (run record "Setup closure
  at the causes", section 4), and a new item per view requires each
  output's load axis to start at 0.010 pF or less. On the views of
  ``2db8a73`` rebuilt with the new session output the check failed that
  item at every shift corner (0.158 to 0.201 pF) and the shift output item
  at the slow and typical corners, and passed ``test_valid`` (5 of 41
  items failed), which is the new item seen to fail on a bad input.

The rest of this record gives the earlier run on a copy of the first layout
of the guarded RTL.

1 Views
-------

The views were built with commit ``29d7f51`` and 4 threads in 1 minute
47 seconds::

    make views VIEW_DB=build/snap/run1/final.odb VIEW_GDS=build/snap/run1/final.gds \
        VIEW_DEF=build/snap/run1/final.def VIEW_DIR=build/views_snap

Each Liberty view is written in a session of its own with only its corner's
libraries loaded, from a copy of the constraints without
``set_driving_cell``. The following table lists the views and the worst
slack that each timing session reported with the views' parasitics.

========================================= ============== ================
View                                      Setup WNS (ns) Hold WNS (ns)
========================================= ============== ================
``d2d.gds``, ``d2d.lef``, ``d2d.v``       n/a            n/a
``d2d_{slow,typ,fast}.spef``              n/a            n/a
``d2d_func.sdc``, ``d2d_shift.sdc``       n/a            n/a
``d2d_func_slow_1p08V_125C.lib``          -0.06          0.12
``d2d_func_typ_1p20V_25C.lib``            1.63           0.06
``d2d_func_fast_1p32V_m40C.lib``          2.23           0.01
``d2d_shift_slow_1p08V_125C.lib``         12.71          0.12
``d2d_shift_typ_1p20V_25C.lib``           15.47          0.07
``d2d_shift_fast_1p32V_m40C.lib``         17.03          0.03
========================================= ============== ================

The functional slow view is written from a layout that misses setup, which
sign-off confirms below.

2 Views read back
-----------------

``checks/views_check.py`` compares the abstract with the DEF of the same
layout: size, pin names, direction and use, every pin shape with its layer,
the die edge of every signal pin (also against the port table of the
interface specification), whole-die obstructions on Metal1 to Metal5, the
supply pins on TopMetal1 only, and no shape on TopMetal2. It then holds
the setup and clock-to-output figures of each Liberty view against the
figures that sign-off's port slack implies at the same mode and corner.
The implied figure takes the period, uncertainty, port budget, the
reference register's latency and the driving cell's load-dependent delay
from sign-off's own rows. The bound is 0.05 ns for the two extractions
plus the 5% derate share of the path, because the view's arcs are not
derated as sign-off's are and the common clock path credit of a port path
is not in the rows.

Sign-off's port timing came from its own run on the same copy (commit
``29d7f51``, 4 cores, 21 minutes; the clocks check was added to the slack
check to get the skew of the same layout)::

    signoff run signoff/d2d.toml --only slack,clocks -D layout=build/snap/run1 -j 4 --out build/so_views_slack
    make check-views VIEW_DB=build/snap/run1/final.odb VIEW_GDS=build/snap/run1/final.gds \
        VIEW_DEF=build/snap/run1/final.def VIEW_DIR=build/views_snap VIEW_TIMING=build/so_views_slack

The readback at commit ``6fee71f`` passed all 35 items. The comparison is
listed in the following table, in which the timing rows give the view's
figure and the figure implied by sign-off.

====================================== =============================== ===================
Item                                   View                            Layout or sign-off
====================================== =============================== ===================
Size (um)                              3,083.04 x 1,561.14             same
Pins                                   209                             209
Pin shapes and layers                  209 alike                       209
Pin direction and use                  209 alike                       209
Signal pin layers                      Metal2 171, Metal3 36           Metal1 to Metal5
Signal pin edges                       south 171, west 36              as the port table
Obstruction, Metal1 to Metal5          whole die on each               whole die
Obstruction, TopMetal1                 whole die                       not required
Supply pins                            VDD 40, VSS 41, TopMetal1 only  40 and 41 shapes
Shapes on TopMetal2                    0                               0
func slow setup ``test_data[0]``       -0.432 ns                       -0.454 ns
func slow setup ``test_data[20]``      -0.734 ns                       -0.676 ns
func slow setup ``ref_data[47]``       -1.085 ns                       -1.159 ns
func slow setup ``test_valid``         0.105 ns                        0.056 ns
func slow setup ``defect_ready``       0.502 ns                        0.451 ns
func slow output ``defect_data[0]``    2.930 ns                        2.953 ns
func slow output ``defect_data[63]``   2.948 ns                        2.951 ns
func slow output ``defect_valid``      3.059 ns                        3.077 ns
func setup, 106 inputs, worst          +0.075 / +0.083 / +0.083 ns     bound 0.176 / 0.127 / 0.104 ns
func output, 65 outputs, worst         -0.096 / -0.093 / -0.084 ns     bound 0.300 / 0.211 / 0.160 ns
shift setup, 16 scan inputs, worst     +0.086 / +0.109 / +0.119 ns     bound 0.200 / 0.151 / 0.128 ns
shift output, 16 scan outputs, worst   -0.097 / -0.112 / -0.113 ns     bound 0.301 / 0.211 / 0.160 ns
====================================== =============================== ===================

The worst rows are given for slow, typical and fast in that order. The
shift setup at the fast corner (``scan_in[6]``) is within 9 ps of its
bound. ``test_data[20]`` has 0.127 pF on its pin, and without the driving
cell's delay into that load the implied figure was 0.35 ns off, which is
why the check computes it.

The check was seen to fail on bad input. A copy of the abstract with
``defect_data[0]`` moved 10 um east (``sed 's/RECT  2423.42 0 2423.62
0.72 ;/RECT  2433.42 0 2433.62 0.72 ;/'``) and the functional slow view
copied under the fast view's name, checked against the same layout and
sign-off run, gave::

    pin shapes and layers       208 alike                                    209 pins                                     FAIL
    pin defect_data[0]          [('Metal2', (2433.42, 0.0, 2433.62, 0.72))]  [('Metal2', (2423.42, 0.0, 2423.62, 0.72))]  FAIL
    func fast setup, 106 ports  worst test_data[2] -0.711 ns                 within 0.175 ns                              FAIL
    func fast output, 65 ports  worst defect_data[13] +1.777 ns              within 0.258 ns                              FAIL
    FAIL check-views: 4 of 18 items differ or cannot be read

and exited with 1. A sign-off folder that does not exist fails the timing
items as unreadable.

3 Clock and reset arrivals
--------------------------

``flow/views_clocks.tcl`` times the functional mode with the full
constraints, one corner per session and the views' parasitics of that
corner. It takes each latency midway between the early and the late
arrival, as sign-off does, and sorts the clock pins into SRAM clock pins,
port registers (captures of the stream inputs and ``defect_ready``,
launches of the defect outputs) and the other registers, leaving out clock
gates. Run at commit ``2707dcd`` in 16 seconds::

    make clock-figures VIEW_DB=build/snap/run1/final.odb VIEW_GDS=build/snap/run1/final.gds \
        VIEW_DEF=build/snap/run1/final.def VIEW_DIR=build/views_snap

It printed the following lines (pin names cut).

::

    corner             group              pins   min_ns  mean_ns   max_ns  skew_ns
    slow_1p08V_125C    sram_clock           11    1.596    1.674    1.846    0.250
    slow_1p08V_125C    port_registers      178    2.034    2.160    2.228    0.194
    slow_1p08V_125C    other_registers   21140    2.016    2.155    3.139    1.123
    slow_1p08V_125C    all_registers     21318    2.016    2.155    3.139    1.123
    slow_1p08V_125C    read_capture        528    2.138    2.407    3.139    1.002
    slow_1p08V_125C    other_no_capture  20612    2.016    2.149    2.571    0.554
    slow_1p08V_125C    eco_delayed         302    2.138    2.277    2.571    0.433
    slow_1p08V_125C    reset_sync_clock      1    2.145    2.145    2.145    0.000
    slow_1p08V_125C    reset_synced       1548        -        -    6.062        -
    slow_1p08V_125C    reset_pin             3        -        -    3.778        -
    fast_1p32V_m40C    sram_clock           11    0.679    0.719    0.799    0.120
    fast_1p32V_m40C    port_registers      178    0.867    0.930    0.968    0.101
    fast_1p32V_m40C    other_registers   21140    0.863    0.925    1.282    0.419
    fast_1p32V_m40C    read_capture        528    0.914    1.013    1.282    0.369
    fast_1p32V_m40C    other_no_capture  20612    0.863    0.923    1.080    0.217
    fast_1p32V_m40C    eco_delayed         302    0.909    0.972    1.080    0.171
    fast_1p32V_m40C    reset_sync_clock      1    0.920    0.920    0.920    0.000
    fast_1p32V_m40C    reset_synced       1548        -        -    2.471        -
    fast_1p32V_m40C    reset_pin             3        -        -    1.592        -

The SRAM clocks lead the mean register by 0.481 ns at the slow corner,
against the designed 0.5 ns, and by 0.206 ns at the fast corner. The
specification's clocking section gives these figures and the reset
arrivals as measured.

Sign-off's clock skew is the spread between the earliest and the latest
register clock pin over its modes and corners, without SRAM clock pins and
clock gates. On this copy it is 1.176 ns (1.123 ns here), and its port skew
is 0.138 ns. The latest 32 pins are the read capture registers of
``reference_slot[5]`` (2.83 to 3.14 ns at the slow corner). Their leaf
wires are short (145 to 342 um), but the gated branch above them runs from
below the SRAM (y = 378 um) to the capture band above it (y = 661 um). The
ECO's clock leaf step, which looks only at leaf wires over 1,000 um, added
no buffer on this layout. The 0.644 ns reported on the earlier final layout
is the same measure, and that layout was not measured by group.

4 Sign-off of the copy
----------------------

The same sign-off run failed slack and clocks on this copy:

* setup -0.124 ns in func at the slow corner
  (``u_correlator.reference_pixel[247]`` to ``u_correlator.pair[737]``),
  6 of 45,668 endpoints, 0.331 ns in all. Hold is met by 0.006 ns at the
  fast corner.
* clock slew 164.97 ps at the typical corner against 150 ps, 16 pins, led
  by ``u_line_buffers.test_slot[2].test_ram.read_data[22]``, in both modes.

These belong to the layout, not to the views, and are left to the next
layout run.

5 Not checked
-------------

The hold and minimum clock-to-output figures of the Liberty views were not
compared. At ``defect_data[0]`` the view's early arc is 0.045 ns below its
late one at the slow corner, while the derates spread the same path by
0.34 ns in a session of the router on the views' parasitics, and the
minimum side of a port path against a reference register could not be
reproduced from sign-off's rows. The netlist, SPEF and SDC views were not read back (the SPEF feeds
the clock figures only), the GDS view is a copy of the layout's GDS, and
``make equiv`` was not run on this netlist. The clock and reset arrivals
were not measured at the typical corner or in the shift mode. Note also
that the abstract blocks every layer up to TopMetal1 over the whole die,
pin shapes included, so the chip reaches the signal pins only from outside
the die edge.
