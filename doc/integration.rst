=====================================
Fecamp-TBS Integration Notes
=====================================

Fecamp-TBS is handed to the chip as one hardened block, ``tbs``, in IHP SG13G2. It is one flat level
with eight SRAM macros, two asynchronous clocks (``clk`` at 115 MHz and ``cmd_clk`` at 50 MHz)
and two modes, functional and scan shift. Its ports are specified in
the Fecamp-TBS Interface Specification and its floorplan and clocking in the Fecamp-TBS Design Plan.
These notes give what the chip needs to place, connect and time the block.

1. Views
========

``make handoff`` writes the views below into ``build/handoff/`` from the routed database that
sign-off reads. Table 1 lists them with the corner or mode that each one serves.

.. table:: Table 1. Hand-off views

   =================  ============  ==========================================================
   File               Serves        Content
   =================  ============  ==========================================================
   ``tbs.gds``        every corner  full layout with cells and macros, top cell ``tbs``
   ``tbs.lef``        every corner  abstract: outline, pins, supply straps, obstructions
   ``tbs.v``          every corner  power-free netlist of the routed block
   ``tbs_slow.lib``   slow corner   timing model at 1.08 V, 125 C, functional mode
   ``tbs_typ.lib``    typical       timing model at 1.20 V, 25 C, functional mode
   ``tbs_fast.lib``   fast corner   timing model at 1.32 V, -40 C, functional mode
   ``tbs_slow.spef``  slow corner   extracted capacitance times 1.12
   ``tbs_typ.spef``   typical       nominal extraction
   ``tbs_fast.spef``  fast corner   extracted capacitance times 0.88
   ``tbs_func.sdc``   mode func     block constraints, ``scan_en`` and ``test_mode`` held at 0
   ``tbs_shift.sdc``  mode shift    block constraints, ``scan_en`` and ``test_mode`` held at 1
   ``tbs_views.txt``  index         each file with its corner or mode and its SHA-256
   =================  ============  ==========================================================

The timing models serve a chip that times the block as a cell. The netlist, the SPEF files and the
SDC files serve flat timing of the block inside the chip.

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
and the die edge. ``tbs.lef`` therefore leaves that corner free of obstructions on every layer. The
outline in the LEF is still the whole rectangle, so a monitor placed in the corner overlaps the
block's outline, which the chip's placement must allow.

2.2 Layers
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

TopMetal2 is left to the chip, which may route signals and supply over the whole block on it. The
kit's TM2.bR rule (5 um between TopMetal2 lines where one is wider than 5 um and they run side by
side for over 50 um) applies to the chip's wires there, because the block draws nothing on that
layer.

2.3 Supplies
------------

The block has one supply pair, ``VDD`` at 1.2 V and ``VSS``, which also feeds the SRAM arrays.
Its pins are 26 pairs of vertical TopMetal1 straps, 4.0 um wide, that run from the south to the
north edge of the core. Pair *k* (0 to 25) has ``VSS`` from x = 28.08 + 100\ *k* to
32.08 + 100\ *k* um and ``VDD`` from x = 36.08 + 100\ *k* to 40.08 + 100\ *k* um. The pairs
east of x = 2,350.24 stop just below the keep-out. The chip connects its TopMetal2 grid to the
straps with TopVia2, and ``tbs.lef`` lists every strap as a port of its pin.

The static drop limit of 2% on each rail holds for the chip's drop down to the straps and the
block's drop below them together, because the two add. The block's own drop, fed at every strap,
is in its sign-off report.

2.4 Pins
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

The block has eight scan chains. Chain 7 runs on ``cmd_clk`` and chains 0 to 6 on ``clk``. Both
resets are asserted asynchronously and released through synchronizers inside the block, and each
must stay low for at least 80 ns (Interface Specification, section 9). In shift mode
``test_mode`` routes them past the synchronizers.

3.2 Port budgets
----------------

The block was closed to the budgets of Table 6, which are the time left outside the block. Each
counts from the mean clock arrival at the block's port registers, and each SDC names the register
clock pin nearest that mean at all three corners as the ``-reference_pin`` of its delays. Every
input is assumed to be driven by ``sg13g2_buf_4``, and every output to see 10 fF, 30 fF on the
downlink.

.. table:: Table 6. Port budgets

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

3.3 SDC files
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
and SPEF alone, as Table 7 gives. With several corners loaded in one session, the model's arcs
take the slow corner's delays, so the fast model would hide hold misses at the chip.

.. table:: Table 7. Corners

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
chip's own drivers apply. With the constraints' ``sg13g2_buf_4`` left on the ports, every arc of the slow
model moved by 0.21 to 0.24 ns, as if the clock arrived that much later. The models list ``VDD`` and ``VSS`` as input pins without arcs.

4.3 Parasitics
--------------

The SPEF files are extracted with OpenRCX from the routed database by ``flow/extract.tcl``, with
the platform's rules. The kit's rules are nominal only, so the slow and fast files scale the
ground and coupling capacitance by 1.12 and 0.88, as sign-off does. The netlist leaves out the
physical-only cells (fill, tap and the ``sg13g2_antennanp`` diodes), while the SPEF files come
from the whole layout and name the diode pins. A timer that reads them on ``tbs.v`` warns about
those pins (STA-1648, STA-1650) and skips them.

5. Building the views
=====================

``make handoff`` first brings the flow up to date through ``make eco`` and then writes the views
from its results. ``make handoff HANDOFF_RESULTS=folder`` writes them from a finished results
folder and runs no flow stage. Table 8 lists the settings.

.. table:: Table 8. Make settings

   ===================  ==========================================  ========================================
   Variable             Default                                     Use
   ===================  ==========================================  ========================================
   ``HANDOFF_RESULTS``  ``build/flow/results/ihp-sg13g2/tbs/``      folder with ``6_final.odb``,
                        ``base-eco``                                ``6_final.gds`` and ``6_final.v``
   ``HANDOFF_DIR``      ``build/handoff``                           output folder, logs in ``logs/``
   ``HANDOFF_THREADS``  4                                           threads of each OpenROAD session
   ``HANDOFF_JOBS``     2                                           sessions at once
   ``HANDOFF_TIMEOUT``  3600                                        seconds allowed for each session
   ===================  ==========================================  ========================================

The target removes the old views, copies the GDS and the netlist, extracts the three SPEF files
and then writes the abstract, the three timing models and the two SDC files, each in its own
session of ``flow/handoff.tcl``. It then runs the check of section 6 and writes
``tbs_views.txt``. At 4 threads and 2 sessions at once the whole target takes about 90 s.

6. Checks
=========

``make handoff`` fails unless every view passes ``flow/handoff_check.tcl``, which can also be run
alone on a folder with ``make handoff-check HANDOFF_DIR=folder``. Table 9 lists what it holds.

.. table:: Table 9. Hand-off check

   ====================  ===========================================================================
   View                  Holds
   ====================  ===========================================================================
   every file            present and not empty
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
   ====================  ===========================================================================

``make handoff-bad`` runs the same check on a spoiled copy of the views in ``build/handoff-bad``,
with the typical SPEF removed, the shift SDC emptied, the clock pin renamed and a TopMetal2
obstruction added in the LEF, and the slow model put in place of the fast one under the fast
corner's name. It succeeds only if the check fails on each of them.
