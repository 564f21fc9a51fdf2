=====================================
Fecamp-TBS Integration Notes
=====================================

Fecamp-TBS is handed to the chip as one hardened block, ``tbs``, in IHP SG13G2. It is one flat level
with eight SRAM macros, two asynchronous clocks (``clk`` at 115 MHz and ``cmd_clk`` at 50 MHz)
and two modes, functional and scan shift. Its ports are specified in
the Fecamp-TBS Interface Specification and its floorplan and clocking in the Fecamp-TBS Design Plan.
These notes give what the chip needs to place, connect and time the block. Every measured figure
in them comes from the release run of release 1.3, ``make signoff`` with ``--release`` on a clean
clone of commit ``28cb2bb``, followed by ``make handoff`` in the same clone
(runs/release-1.3.rst). Release 1.3 has the RTL of ``a4bb1e1``, with the merge and command order
of the Interface Specification (sections 3.3, 4.1 and 5.4), and the ports, outline, pins and
supplies of releases 1.0 to 1.2. Its abstract is the same file as release 1.2's, and its
constraints keep the clocks and port budgets of those releases. The chip balances against a
``clk`` insertion delay 0.07 ns shorter at the slow corner than release 1.2's (section 3.2).

1. Views
========

``make handoff`` writes the views below into ``build/handoff/`` from the routed database that
sign-off reads. Table 1 lists them with the corner or mode that each one serves.

.. table:: Table 1. Hand-off views

   ==================  ============  ==========================================================
   File                Serves        Content
   ==================  ============  ==========================================================
   ``tbs.gds``         every corner  full layout with cells and macros, top cell ``tbs``
   ``tbs.lef``         every corner  abstract: outline, pins, supply straps, obstructions
   ``tbs.v``           every corner  power-free netlist of the routed block
   ``tbs_slow.lib``    slow corner   timing model at 1.08 V, 125 C, functional mode
   ``tbs_typ.lib``     typical       timing model at 1.20 V, 25 C, functional mode
   ``tbs_fast.lib``    fast corner   timing model at 1.32 V, -40 C, functional mode
   ``tbs_slow.spef``   slow corner   extracted capacitance times 1.12
   ``tbs_typ.spef``    typical       nominal extraction
   ``tbs_fast.spef``   fast corner   extracted capacitance times 0.88
   ``tbs_func.sdc``    mode func     block constraints, ``scan_en`` and ``test_mode`` held at 0
   ``tbs_shift.sdc``   mode shift    block constraints, ``scan_en`` and ``test_mode`` held at 1
   ``tbs_power.csv``   typical       power by load and group, supply current and static drop
                                     per rail (section 5)
   ``tbs_clocks.csv``  every corner  clock insertion delay and port-register skew (section 3)
   ``tbs_views.txt``   index         each file with its corner or mode and its SHA-256, and the
                                     cell Liberty of each corner with its revision and SHA-256
   ==================  ============  ==========================================================

The timing models serve a chip that times the block as a cell. The netlist, the SPEF files and the
SDC files serve flat timing of the block inside the chip. The two figure files are generated from
the reports of the sign-off run, and their first line names the generator and the reports.

2. Outline and layers
=====================

2.1 Outline and keep-out
------------------------

The outline is set in ``flow/config.mk``, and the SIZE in ``tbs.lef`` is the reference. Table 2
gives it in block coordinates, with the origin at the south-west corner.

.. table:: Table 2. Outline (um)

   ===================  ============================  ============================
   Item                 Lower left                    Upper right
   ===================  ============================  ============================
   die (outline)        0, 0                          2,560.32, 1,610.28
   core                 10.08, 11.34                  2,550.24, 1,598.94
   monitor keep-out     2,350.24, 1,398.94            2,550.24, 1,598.94
   free corner in LEF   2,350.24, 1,398.94            2,560.32, 1,610.28
   ===================  ============================  ============================

The keep-out is the 200 x 200 um corner of the core reserved for the chip's process and temperature
monitor. The block places no cell there and draws no signal or supply wire there, nor between it
and the die edge. ``tbs.lef`` therefore leaves that corner free of obstructions on every layer.

2.2 Monitor placement
---------------------

The monitor is placed in the free corner of Table 2, which is 210.08 um wide and 211.34 um tall
up to the die corner, so a monitor of up to 200 x 200 um fits inside the keep-out with the margin
of the core edge to spare. In chip coordinates the corner is the block's origin plus the
coordinates of Table 2, with the block in its R0 orientation.

``tbs.lef`` gives the outline as one rectangle (``CLASS BLOCK``, ``SIZE 2560.32 BY 1610.28``)
with no ``OVERLAP`` shapes, so the monitor's outline overlaps the block's. The chip's placement
and its overlap check must accept that overlap in the free corner alone. The obstructions show
where the block may not be overlapped, because every layer from Metal1 to TopMetal1 is obstructed
up to the edge of the free corner.

The block has no pins on the north edge and none on the east edge above y = 1,378.94 um, and its
TopMetal1 straps east of x = 2,350.24 um stop at y = 1,397.30 um. The monitor's signal and supply
wires therefore reach it from outside the north or east die edge, or from above on TopMetal2
(section 2.4), and never cross the block on Metal1 to TopMetal1.

2.3 Layers
----------

The block routes its signals on Metal2 to Metal5 and its grid on Metal1, Metal5 and TopMetal1.
Table 3 gives what each layer holds and what the abstract shows.

.. table:: Table 3. Layers

   ==========  ================================================  ================================
   Layer       In the block                                      In ``tbs.lef``
   ==========  ================================================  ================================
   Metal1      followpins, local signals                         obstructed, outside the keep-out
   Metal2      signals, south pins, macro pins                   obstructed, outside the keep-out
   Metal3      signals, west and east pins                       obstructed, outside the keep-out
   Metal4      signals, macro supply columns                     obstructed, outside the keep-out
   Metal5      signals, supply straps over the macros            obstructed, outside the keep-out
   TopMetal1   vertical supply straps, which are the supply      obstructed, outside the keep-out,
               pins                                              with pins ``VDD`` and ``VSS``
   TopMetal2   nothing                                           no obstruction
   ==========  ================================================  ================================

2.4 TopMetal2
-------------

TopMetal2 is left to the chip, which may route signals and supply over the whole block on it. The
block draws nothing on TopMetal2, in the database or in the GDS, and ``check-topmetal2`` found no
shape there in the release run (runs/release-1.3.rst). Over the block the chip must keep to the
rules below.

* The kit's TM2.bR rule (5 um between TopMetal2 lines where one is wider than 5 um and they run
  side by side for over 50 um) applies to every chip wire over the block, its supply straps and
  rings included. Two of the chip's supply straps wider than 5 um that run side by side across the
  block are such a pair. The block has no TopMetal2 shape that could meet the rule, so only the
  chip's DRC checks it.
* TopVia2 may land only on the block's ``VDD`` and ``VSS`` pin straps (section 2.5). The rest of
  TopMetal1 is obstructed in ``tbs.lef``.
* The chip's supply straps must cross every pin strap pair, because the block's static drop
  (section 5.2) was computed with each strap held at the supply over its whole length. The drop in
  TopMetal1 between two TopVia2 landings therefore counts against the chip's share.
* Over the keep-out the block reserves nothing on TopMetal2, and the monitor's needs apply.

2.5 Supplies
------------

The block has one supply pair, ``VDD`` at 1.2 V and ``VSS``, which also feeds the SRAM arrays.
Its pins are 26 pairs of vertical TopMetal1 straps, 4.0 um wide, that run from the south to the
north edge of the core. Pair *k* (0 to 25) has ``VSS`` from x = 28.08 + 100\ *k* to
32.08 + 100\ *k* um and ``VDD`` from x = 36.08 + 100\ *k* to 40.08 + 100\ *k* um. The pairs
east of x = 2,350.24 stop just below the keep-out. The chip connects its TopMetal2 grid to the
straps with TopVia2, and ``tbs.lef`` lists every strap as a port of its pin.

The static drop limit of 2% on each rail holds for the chip's drop down to the straps and the
block's drop below them together, because the two add. The block's own drop, fed at every strap,
and the share left to the chip are given in section 5.2.

2.6 Pins
--------

Signal pins follow the data flow, as Table 4 gives. South pins are Metal2 shapes of 0.20 x
0.72 um and west and east pins Metal3 shapes of 0.72 x 0.20 um, each on the die edge. The ranges
are in block coordinates, and the positions within them are in ``tbs.lef``.

.. table:: Table 4. Pins by edge

   =====  ==========================================================  ====  ===========================
   Edge   Ports                                                       Pins  Range (um)
   =====  ==========================================================  ====  ===========================
   west   ``ev_data``, ``ev_valid``, ``ev_ready`` by lane, lane 0     204   y 26.34 to 1,588.94, a
          at the north                                                      lane every 261.27
   east   ``dl_data[63:0]``, ``dl_valid``, ``dl_ready`` in that       66    y 20 to 1,378.94
          order from the south
   south  ``scan_en``, ``test_mode``, ``scan_in[7:0]``                10    x 1,030.08 to 1,190.08
   south  ``clk``, ``rst_n``                                          2     x 1,200.08 to 1,220.08
   south  ``scan_out[7:0]``                                           8     x 1,230.08 to 1,390.08
   south  ``cmd_clk``, ``cmd_rst_n``, ``cmd_valid``, ``cmd_ready``,   36    x 1,490.08 to 1,990.08
          ``cmd_data[31:0]``
   =====  ==========================================================  ====  ===========================

The north edge has no pins. ``clk`` enters at the mouth of the centre column, where the block's
clock trunk starts.

3. Clocks, modes and constraints
================================

3.1 Clocks and modes
--------------------

Table 5 gives the clocks of each mode. ``clk`` and ``cmd_clk`` are asynchronous, and the block
crosses between them only through its own command FIFO and reset handshake, which the SDC bounds
by ``set_max_delay -ignore_clock_latency`` with no hold check.

.. table:: Table 5. Clocks and modes

   ======  ===========  ===========  ============  ============  ==========================
   Mode    Clock        Period (ns)  Setup         Hold          ``scan_en``, ``test_mode``
                                     uncert. (ns)  uncert. (ns)
   ======  ===========  ===========  ============  ============  ==========================
   func    ``clk``      8.695        0.261         0.050         0, 0
   func    ``cmd_clk``  20.0         0.600         0.050         0, 0
   shift   ``clk``      40.0         1.200         0.050         1, 1
   shift   ``cmd_clk``  40.0         1.200         0.050         1, 1
   ======  ===========  ===========  ============  ============  ==========================

The resets and the scan chains are given in section 6.

3.2 Clock insertion delay
-------------------------

The chip's clock tree must allow for the insertion delay of Table 6, measured by the clock tree
check on the release run (runs/release-1.3.rst) and written to ``tbs_clocks.csv``. The delay counts
from the clock edge at the port, driven by ``sg13g2_buf_4`` as in the constraints, to the clock pin
of every register. It is the mean of the early and late arrival, so the 5% on-chip variation
cancels. The slow and fast corners read the extraction scaled by 1.12 and 0.88, as sign-off and the
timing models do, and the typical corner the nominal one.

.. table:: Table 6. Clock insertion delay, release run, functional mode (ns)

   ===========  ======  =========  ========  =====  ======
   Clock        Corner  Registers  Earliest  Mean   Latest
   ===========  ======  =========  ========  =====  ======
   ``clk``      slow    6,856      2.785     2.941  3.064
   ``clk``      typ     6,856      1.722     1.829  1.902
   ``clk``      fast    6,856      1.136     1.208  1.266
   ``cmd_clk``  slow    144        0.737     0.797  0.813
   ``cmd_clk``  typ     144        0.457     0.500  0.511
   ``cmd_clk``  fast    144        0.306     0.334  0.341
   ===========  ======  =========  ========  =====  ======

The earliest ``clk`` register is ``lane_fifo[3].u_fifo.head_entry[6]`` at every corner. The
latest is ``u_frame_ctrl.done_stored[0]`` at the slow corner, ``u_frame_ctrl.done_stored[11]`` at
the typical corner and ``u_order.port_tag[2]`` at the fast corner. The 12 macro clock pins lie
inside the ``clk`` spread, which is 0.279, 0.181 and 0.131 ns and within the plan's budget of
0.5 ns at every corner. The mean ``clk`` insertion is 2.941, 1.829 and 1.208 ns, against 3.011,
1.871 and 1.236 ns in release 1.2, and the latest register is within the plan's latency budget of
3.3, 2.10 and 1.40 ns (Fecamp-TBS Design Plan, section 2.4). On ``cmd_clk`` the latest register
is ``u_cmd_cdc.entry_storage[3].stored[0]`` at the slow and typical corners and
``u_cmd_cdc.entry_storage[3].stored[8]`` at the fast corner. The timing models give the same tree
as ``min_clock_tree_path`` and ``max_clock_tree_path`` without the port's driving cell
(section 4.2), which is 0.16 ns less on ``clk`` and 0.09 ns less on ``cmd_clk`` at the slow
corner.

3.3 Port budgets
----------------

The block was closed to the budgets of Table 7, which are the time left outside the block. Each
counts from the mean clock arrival at the block's port registers, and each SDC names the register
clock pin nearest that mean at all three corners as the ``-reference_pin`` of its delays. Every
input is assumed to be driven by ``sg13g2_buf_4``, and every output to see 10 fF, 30 fF on the
downlink.

.. table:: Table 7. Port budgets

   ==============================================  =========  ============  ============
   Ports                                           Clock      func (ns)     shift (ns)
   ==============================================  =========  ============  ============
   ``ev_valid``, ``ev_data``, ``ev_ready``         clk        3.5           10.0
   ``dl_valid``, ``dl_data``, ``dl_ready``         clk        4.3           10.0
   ``cmd_valid``, ``cmd_data``, ``cmd_ready``      cmd_clk    9.0           10.0
   ``scan_in[6:0]``, ``scan_out[6:0]``,            clk        2.174         10.0
   ``scan_en``, ``test_mode``
   ``scan_in[7]``, ``scan_out[7]``                 cmd_clk    5.0           10.0
   ``rst_n``, ``cmd_rst_n``                        none       8.695 bound   8.695 bound
   ==============================================  =========  ============  ============

The resets have no input delay. Their paths are bounded by one core period instead, so a timer's
report of two unconstrained inputs names exactly these.

3.4 Port-register skew
----------------------

The budgets hold only while every port register is clocked close to the mean arrival that they count
from. Table 8 gives the mean and the largest departure from it in the functional mode, from the
sign-off report of the release run (runs/release-1.3.rst), against the limits that sign-off applies.
The shift mode has the same tree and a limit of 1.2 ns.

.. table:: Table 8. Port-register skew, release run, functional mode (ns)

   ===========  ======  ==============  =====  =====  =====  ===========================================
   Clock        Corner  Port registers  Mean   Skew   Limit  Register farthest from the mean
   ===========  ======  ==============  =====  =====  =====  ===========================================
   ``clk``      slow    2,119           2.941  0.156  0.5    ``lane_fifo[3].u_fifo.head_entry[6]``
   ``clk``      typ     2,119           1.829  0.107  0.5    ``lane_fifo[3].u_fifo.head_entry[6]``
   ``clk``      fast    2,119           1.208  0.072  0.5    ``lane_fifo[3].u_fifo.head_entry[6]``
   ``cmd_clk``  slow    130             0.797  0.060  0.6    ``u_cmd_cdc.cmd_ready``
   ``cmd_clk``  typ     130             0.500  0.043  0.6    ``u_cmd_cdc.cmd_ready``
   ``cmd_clk``  fast    130             0.334  0.028  0.6    ``u_cmd_cdc.cmd_ready``
   ===========  ======  ==============  =====  =====  =====  ===========================================

3.5 SDC files
-------------

``tbs_func.sdc`` and ``tbs_shift.sdc`` are written by ``write_sdc`` from ``constraints/tbs.sdc``
in a session on the routed block, with the mode fixed and the clocks propagated, so each stands
alone on ``tbs.v`` and its SPEF. They carry the block's own boundary assumptions
(``set_driving_cell`` and ``set_load``), which the chip replaces with its own drivers and loads
when it times the block flat. The functional SDC is the one that goes with the timing models.

4. Timing models and parasitics
===============================

4.1 Corners
-----------

Each timing model is written in an OpenROAD session of its own, with that corner's Liberty files
and SPEF alone, as Table 9 gives. The standard cells are the flow platform's Liberty files,
revision 0.1.3 (``$FLOW_HOME/platforms/ihp-sg13g2/lib``), which sign-off reads too, and the SRAM
views are the kit's (``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib``). ``flow/libs.mk`` names
them, and ``tbs_views.txt`` lists the cell file of each corner with its revision and SHA-256
digest, which the hand-off check holds to the files that the flow read. The kit's own cell
revision 0.1.4 gives each input pin a capacitance range where 0.1.3 gives one value, so a chip
timed with 0.1.4 reads its own cells' setup slower and hold faster than this block was signed
off with. With several corners loaded in one session, the model's arcs
take the slow corner's delays, so the fast model would hide hold misses at the chip.

.. table:: Table 9. Corners

   =======  ======================================  ======================================  ================
   Corner   Standard cells                          SRAM macros                             Parasitics
   =======  ======================================  ======================================  ================
   slow     ``sg13g2_stdcell_slow_1p08V_125C``      ``*_slow_1p08V_125C``                   ``tbs_slow.spef``
   typ      ``sg13g2_stdcell_typ_1p20V_25C``        ``*_typ_1p20V_25C``                     ``tbs_typ.spef``
   fast     ``sg13g2_stdcell_fast_1p32V_m40C``      ``*_fast_1p32V_m55C``                   ``tbs_fast.spef``
   =======  ======================================  ======================================  ================

The SRAM views are those of ``RM_IHPSG13_2P_512x32_c2_bm_bist`` and
``RM_IHPSG13_1P_512x64_c2_bm_bist``. The kit's fast SRAM view is characterized at -55 C.

4.2 Timing models
-----------------

The models describe the functional mode, so the scan ports have pins but no arcs. The clock
insertion delay of ``clk`` and ``cmd_clk`` is given as ``min_clock_tree_path`` and
``max_clock_tree_path``, and the chip's clock tree must allow for it. ``write_timing_model``
leaves out the block's port delays, loads and on-chip variation derates, so the chip applies its
own. It does count an input's driving cell into every arc that starts there, the clock insertion
included, so the models are written without the ``set_driving_cell`` of the constraints and the
chip's own drivers apply. With the constraints' ``sg13g2_buf_4`` left on the ports, every
clock-to-output arc of the slow model moved 0.16 ns later on ``clk`` and 0.09 ns on ``cmd_clk``, as
if the clock arrived that much later, and the setup and hold arcs moved by up to 0.14 ns. The
models list ``VDD`` and ``VSS`` as input pins without arcs.

4.3 Parasitics
--------------

The SPEF files are extracted with OpenRCX from the routed database by ``flow/extract.tcl``, with
the platform's rules. The kit's rules are nominal only, so the slow and fast files scale the
ground and coupling capacitance by 1.12 and 0.88, as sign-off does. The netlist leaves out the
physical-only cells (fill, tap and the ``sg13g2_antennanp`` diodes), while the SPEF files come
from the whole layout and name the diode pins. A timer that reads them on ``tbs.v`` warns about
those pins (STA-1648, STA-1650) and skips them.

5. Power and supply
===================

5.1 Power by load
-----------------

The power was measured on the routed netlist of the release run (runs/release-1.3.rst) with its
extracted parasitics, by ``report_power`` on the activity of the testbench's three power runs, each
over the window in which its load holds. Table 10 gives it by ``report_power`` group. The clock,
sequential, combinational and macro columns are internal and switching power, and the leakage of
every group is gathered in its own column, so each total is the sum of its row.

.. table:: Table 10. Power by load, release run, typical corner (mW)

   =======  =====  ==========  =============  =========  =======  =========
   Load     Clock  Sequential  Combinational  Macro (e)  Leakage  Total (e)
   =======  =====  ==========  =============  =========  =======  =========
   idle     1.498  0.261       0.000          0.000      0.013    1.772
   partial  2.793  1.559       0.631          0.416      0.013    5.412
   full     9.273  7.538       3.507          5.218      0.014    25.549
   =======  =====  ==========  =============  =========  =======  =========

Figures marked (e) are estimates. The macro power rests on the kit's typical SRAM Liberty views
(``RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C`` and
``RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C``), whose internal power is one scalar value per
pin event, and no other corner was measured. The leakage column holds 0.003 mW of SRAM leakage
from the same views. The standard-cell power, which the power targets are set on, is 1.769, 4.993
and 20.328 mW, so idle is 8.7% and partial load 24.6% of full load against limits of 15% and
40%. The clock network takes 9.273 mW at full load and 1.498 mW at idle, against 9.143 and
0.919 mW in release 1.2. Table 11 gives the conditions of each load.

.. table:: Table 11. Conditions of the power figures

   =========  ==================  =======================  ===========  ===========
   Load       Testbench run       Window (ns)              ``clk``      ``cmd_clk``
                                                           (MHz)        (MHz)
   =========  ==================  =======================  ===========  ===========
   idle       ``test=idle``       4,339.3 to 30,427.3      115.0        50.0
   partial    ``test=partial``    5,930.7 to 89,342.7      115.0        50.0
   full       ``test=workload``   11,174.4 to 107,969.5    115.0        50.0
   =========  ==================  =======================  ===========  ===========

Every load was measured at the typical corner, with ``sg13g2_stdcell_typ_1p20V_25C`` at a supply
of 1.20 V and 25 C and the nominal extraction. The clock rates are counted from the activity of
each window. The windows hold 3,000, 9,593 and 11,132 ``clk`` cycles. The idle run has clocks
running, no events and no search, and the partial run two beams at one event every eight cycles.
``tbs_power.csv`` holds this table and the one of section 5.2, with the SRAM views of each load.

5.2 Supply current and static drop
----------------------------------

The block has one supply pair, so ``VDD`` and ``VSS`` carry the same current. Table 12 gives the
current and the static drop of each rail from the sign-off report of the release run
(runs/release-1.3.rst). Sign-off computes the drop from its own power of the whole ``test=workload``
run (130,987.8 ns, 21.34 mW at the typical corner), with an ideal supply along every TopMetal1 pin
strap. The chip's share is what the 2% limit leaves to the chip's grid down to the straps.

.. table:: Table 12. Supply current and static drop, release run

   ======  ============  ==========  ==========  ============  ============  ================
   Rail    Current (mA)  Worst drop  Worst drop  Average drop  Chip's share  Worst point (um)
                         (mV)        (%)         (mV)          (%)
   ======  ============  ==========  ==========  ============  ============  ================
   VDD     17.79         0.598       0.050       0.059         1.950         770.5, 665.6
   VSS     17.79         0.633       0.053       0.060         1.947         2,275.9, 872.9
   ======  ============  ==========  ==========  ============  ============  ================

The sustained full load of Table 10 draws 25.55 mW, 20% more than the whole run, which is about
21.3 mA a rail. Scaled by the same ratio, the worst drop would be about 0.72 mV on ``VDD`` and
0.76 mV on ``VSS`` (0.063%). These two figures are estimates, because no drop analysis ran on
that activity. The worst points lie at a balancing stage of the clock tree (``VDD``) and at a
buffer on a data output of an event macro (``VSS``).

6. Resets and scan
==================

6.1 Resets
----------

Both resets are asserted asynchronously and released through two-stage synchronizers inside the
block (Interface Specification, section 9). Table 13 gives what the chip must provide.

.. table:: Table 13. Resets

   ==============  ===================================  =============================================
   Reset           Minimum low time                     After release
   ==============  ===================================  =============================================
   ``rst_n``       four ``cmd_clk`` cycles (80 ns)      both histogram banks are cleared in 384
                                                        ``clk`` cycles, and ``ev_ready`` rises after
                                                        the clear
   ``cmd_rst_n``   four ``cmd_clk`` cycles (80 ns)      ``cmd_ready`` rises when the command FIFO has
                                                        room and neither side holds a reset
   ==============  ===================================  =============================================

The minimum covers both synchronizers and the reset handshake between the clocks. The Interface
Specification, section 9, gives the effect of each reset alone and sets no order between them, so
the chip may release them together or in either order. No port accepts a transfer while the logic
behind it is in reset, and ``cmd_ready`` stays low while either reset or its synchronized copy in
the other clock is asserted, so commands sent early simply wait. ``rst_n`` clears every
configuration copy, and the configuration must be sent again after it. ``cmd_rst_n`` alone keeps
the configuration, the command marks already placed and a pending close. It loses the words in the
command FIFO and a partial packet, and an ordered command decoded in the last two cycles before it
may be lost.

6.2 Scan chains
---------------

Table 14 gives the eight scan chains of the release run (runs/release-1.3.rst), whose lengths the
scan shift check measured on the routed netlist. Chain *k* runs from ``scan_in[k]`` to
``scan_out[k]``, and no chain crosses between the clocks.

.. table:: Table 14. Scan chains, release run

   ==========  ===========  ========  ===============  ================
   Chain       Clock        Length    Scan input       Scan output
   ==========  ===========  ========  ===============  ================
   0, 1, 3, 5  ``clk``      979       ``scan_in[k]``   ``scan_out[k]``
   2, 4, 6     ``clk``      980       ``scan_in[k]``   ``scan_out[k]``
   7           ``cmd_clk``  144       ``scan_in[7]``   ``scan_out[7]``
   ==========  ===========  ========  ===============  ================

The tester shifts with ``scan_en`` and ``test_mode`` high, which is the shift mode of Table 5,
and both clocks at 40 ns (25 MHz). It must hold ``rst_n`` and ``cmd_rst_n`` high while it shifts,
because ``test_mode`` routes both resets past their synchronizers straight to the flops. All eight
chains shift at once, so a load or unload takes 980 cycles (39.2 us). ``scan_in`` is applied and
``scan_out`` sampled within the shift budgets of Table 7 (10 ns outside the block). The scan
shift check drove both clocks in phase, changed ``scan_in`` at the falling edge, and passed 11 loads
of 1,076 cycles through every chain with each of the 7,000 registers in its recorded place. The
order of the registers in each chain is in ``scan_chains.txt`` of the routed results, one line per
register in shift order from the scan input.

7. Building the views
=====================

``make handoff`` first brings the flow up to date through ``make eco`` and then writes the views
from its results. ``make handoff HANDOFF_RESULTS=folder`` writes them from a finished results
folder and runs no flow stage. Table 15 lists the settings.

.. table:: Table 15. Make settings

   ===================  ==========================================  ========================================
   Variable             Default                                     Use
   ===================  ==========================================  ========================================
   ``HANDOFF_RESULTS``  ``build/flow/results/ihp-sg13g2/tbs/``      folder with ``6_final.odb``,
                        ``base-eco``                                ``6_final.gds`` and ``6_final.v``
   ``HANDOFF_DIR``      ``build/handoff``                           output folder, logs in ``logs/``
   ``HANDOFF_SIGNOFF``  ``build/signoff``, the ``SIGNOFF_OUT`` of   sign-off report: ``report.json`` and
                        ``make signoff``                            ``ir/VDD.log``, ``ir/VSS.log``
   ``HANDOFF_CHECKS``   ``build/checks``                            own checks' reports: ``power.log``,
                                                                    ``power/power.csv``,
                                                                    ``layout_clocktree*.log`` and
                                                                    ``layout/clock_tree_*.csv``
   ``HANDOFF_THREADS``  4                                           threads of each OpenROAD session
   ``HANDOFF_JOBS``     2                                           sessions at once
   ``HANDOFF_TIMEOUT``  3600                                        seconds allowed for each session
   ===================  ==========================================  ========================================

The target removes the old views, copies the GDS and the netlist, extracts the three SPEF files
and then writes the abstract, the three timing models and the two SDC files, each in its own
session of ``flow/handoff.tcl``. It then writes ``tbs_views.txt`` and runs the check of
section 8, which removes the index again if it fails. At 4 threads and 2 sessions at once the whole target took 180 s in the release run.

``flow/handoff_figures.py`` writes ``tbs_power.csv`` and ``tbs_clocks.csv`` in the same target,
or alone with ``make handoff-figures``. It runs no tool and only reads the reports of Table 15.
The power figures come from the table that ``scripts/power.py`` writes beside its
``report_power`` log, the supply figures from the sign-off report and its drop logs, and the clock
figures from the tables of the clock tree check at the three corners and the sign-off report's
port-register skew. The script fails with a ``FIGURES FAIL`` line, and leaves neither file, when a
report, a load, a group, a rail, a corner or a clock is missing or a figure does not parse. It also
fails when the sign-off report was made from another database than ``HANDOFF_RESULTS``, by the
digest that the report records, and when the drop logs solved another power than the report
gives. The first line of each file names the commit of the checkout (with ``-dirty`` when a
tracked file has changed), the reports by their paths inside the checkout, and their verdicts.
The script fails outside a git checkout and on a report that lies outside the checkout.

Each file is comma-separated. ``tbs_power.csv`` holds two tables separated by a blank line, one
row per load and one row per rail, and ``tbs_clocks.csv`` one row per clock and corner. The
clock figures follow the extraction that the clock tree check read at each corner, which the
``parasitics`` column names. The own checks of ``make signoff`` read the nominal extraction at
every corner unless ``CLOCK_SPEF_SLOW`` and ``CLOCK_SPEF_FAST`` name the scaled files, which
``make signoff`` does. The release run wrote both files from its own reports, and its database
is the same file as route 15's (runs/release-1.3.rst).

8. Checks
=========

``make handoff`` fails unless every view passes ``flow/handoff_check.tcl``, which can also be run
alone on a folder with ``make handoff-check HANDOFF_DIR=folder``. Table 16 lists what it holds.

.. table:: Table 16. Hand-off check

   ====================  ===========================================================================
   View                  Holds
   ====================  ===========================================================================
   every file            present and not empty
   ``tbs_views.txt``     a header that names a commit and no absolute path, every other view
                         listed with its digest, and the cell Liberty of each corner named as
                         flow/libs.mk names it, with the digest of that file
   ``tbs.gds``           begins with a GDSII header record
   ``tbs.v``             contains ``module tbs``
   ``tbs.lef``           ``MACRO tbs`` with a SIZE and ``PIN clk``, every signal pin on its edge of
                         Table 4, ``VDD`` and ``VSS`` on TopMetal1 alone, obstructions on Metal1 to
                         Metal5 and TopMetal1 but none on TopMetal2, and the north-east corner free
   ``tbs_*.lib``         ``cell (tbs)`` with ``pin (clk)``, the corner's nominal voltage and
                         temperature, and a ``clk`` to ``dl_valid`` delay that falls from slow to
                         typical to fast
   ``tbs_*.spef``        ``*DESIGN "tbs"``, and a first loaded net whose capacitance falls from slow
                         to typical to fast
   ``tbs_*.sdc``         ``clk`` at the mode's period, ``scan_en`` and ``test_mode`` held at the
                         mode's level, clocks propagated
   ``tbs_power.csv``     the generator line with a commit and no absolute path, a load table and a
                         rail table with every column in order, rows ``idle``, ``partial`` and
                         ``full`` and ``VDD`` and ``VSS``, every field filled and every figure a
                         number, no negative power, each total the sum of its row within the
                         rounding of its figures, totals rising from idle to partial to full, a
                         positive current and a drop within its limit
   ``tbs_clocks.csv``    the generator line with a commit and no absolute path, every column in
                         order, a row for each clock at each corner, every figure a number, the
                         mean between the earliest and the latest register, the port skew within
                         its limit, and a mean insertion that falls from slow to typical to fast
   ====================  ===========================================================================

``make handoff-bad`` runs the same check on a spoiled copy of the views in ``build/handoff-bad``,
with the typical SPEF removed, the shift SDC emptied, the clock pin renamed and a TopMetal2
obstruction added in the LEF, the slow model put in place of the fast one under the fast
corner's name, the leakage of the partial load blanked in ``tbs_power.csv`` and the typical
``cmd_clk`` row left out of ``tbs_clocks.csv``, an absolute path in the header of
``tbs_views.txt``, a wrong digest of the fast cell Liberty in the index and the commit taken out of
the header of ``tbs_power.csv``. It succeeds only if the check fails on each of them.
