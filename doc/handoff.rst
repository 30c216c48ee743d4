===================================
Hand-off views and the sign-off run
===================================

Niaouli-RXA goes to chip integration as two hardened levels. The top, ``rxa_top``, is placed on the chip as
one block and holds four copies of the engine partition, ``rxa_engine``. Each level gets its own set of views,
written from its final database after detailed routing. The top's views rest on the same engine abstract that
the top was built on, so the two sets agree with each other.

Views
=====

Each level's views land in ``build/handoff/LEVEL/``, named after the level.

============  ===================================  ==================================================================
View          Files                                Written by
============  ===================================  ==================================================================
GDS           ``LEVEL.gds``                        the final stage, streamed by KLayout with the kit's layer map (the
                                                   top's file contains the engine's layout)
LEF abstract  ``LEVEL.lef``                        ``write_abstract_lef`` (for the engine, the abstract that the top
                                                   was built on)
Liberty       ``LEVEL_slow.lib``,                  ``write_timing_model``, one corner in each OpenROAD session (for
              ``LEVEL_fast.lib``,                  the engine, the same abstract)
              ``LEVEL_typical.lib``
netlist       ``LEVEL.v``                          the final stage (``write_verilog``)
SPEF          ``LEVEL_slow.spef``,                 ``extract_parasitics`` with the kit's ``rcx_patterns.rules``
              ``LEVEL_fast.spef``
SDC           ``LEVEL_func.sdc``,                  ``write_sdc`` on the final database, one mode in each session
              ``LEVEL_shift.sdc``
manifest      ``manifest.txt``                     every file above with its size in bytes and its SHA-256
============  ===================================  ==================================================================

The Liberty corners are those of the kit's cell libraries.

=========  ============  =======  ===========
Corner     Suffix        Supply   Temperature
=========  ============  =======  ===========
SS         ``slow``      0.63 V   100 C
FF         ``fast``      0.77 V   0 C
TT         ``typical``   0.70 V   25 C
=========  ============  =======  ===========

Targets
=======

=========================  ===========================================================================
Target                     Work
=========================  ===========================================================================
``make handoff-engine``    engine views, after the engine's final stage, GDS and abstract
``make handoff-top``       top views, after the top's final stage and GDS
``make handoff``           both
``make signoff``           both levels rebuilt to GDS, the sign-off command on each, every own check
=========================  ===========================================================================

A hand-off target starts from an empty folder and fails when any view can't be made. The views are written
by ``flow/scripts/handoff_views.tcl``. Before the manifest is written, ``flow/scripts/handoff_manifest.tcl``
checks that every view exists, is not empty and carries the marks of its format and level: the GDS header
and the level's name, ``MACRO LEVEL`` with its supply pins, the nominal supply of the Liberty corner,
``module LEVEL``, ``*D_NET`` records, the clock, delays and drivers of ``func``, and the 10 ns clock and case
analysis of ``shift``. Any other file in the folder fails it too. Note that ``write_spef`` only warns when
the database has no routed wires, so the script stops with an error when the file is missing.

How the views are written
=========================

``write_timing_model`` counts the port's driving cell into every arc, about 25 ps on ASAP7, and the next
level would then read hold through the block as that much better than it is. The Liberty sessions
therefore read the ``func`` SDC without ``set_driving_cell``. Each corner gets a session of its own, because
with several corners loaded the fast view gets the slow clock-to-output and hides hold misses at the next
level. We free ``scan_en`` from its case analysis in these sessions, so that the model keeps the scan arcs
that ``shift`` needs. The top's model at each corner reads the engine's view of the same corner.

The SDC files are the source constraints as OpenROAD holds them on the final database. Port delays come out
as numbers against the clock pin of the register nearest the mean clock arrival of the built tree. The source
files find that register with a procedure that the sign-off command installs, so they only run where it is installed, and
the written files do not need it. ``write_sdc`` drops comments, so the written reason for each timing
exception stays in ``constraints/``.

The kit ships one RC model, so both SPEF files of a level hold the same parasitics. We write one per corner
so that every timing corner has its own file.

Rough views
===========

The views are good enough to place the block and time its boundary, but the following are rough.

* The Liberty models carry timing and pin capacitance only, with no power or leakage. Their SRAM paths rest
  on the kit's typical-only SRAM views with the 10% derate, at every corner, so they are estimates.
* The top's LEF is blocked over the whole block on every layer that it uses, and its power pins list every
  strap of the top's grid rather than the bump pads (10 MB of LEF on the placed top).
* The two SPEF files of a level are equal, as explained above.
* The top's netlist and SPEF stop at the engine boundary, where the engines are instances of ``rxa_engine``.
  A flat view takes the engine's netlist as well, and the engine's SPEF once for each instance
  (``read_spef -path``).
* The kit has no layout for the SRAMs, so their cells stay empty in both GDS files.
* The reference pins in the SDC files name registers of the final netlist, so the files hold only for that
  netlist.

The sign-off run
================

``make signoff`` builds the engine to GDS with its abstract and the top to GDS on that abstract, using the
stage targets and their content stamps. It then runs ``signoff run`` in full on ``signoff/rxa_engine.toml``
and then on ``signoff/rxa_top.toml``, each into ``build/signoff/LEVEL/``. The engine runs first because the
top's ``levels`` check reads its report. Last come the own checks, every ``check-*`` target of
``checks.mk`` (``check-flat``, ``check-ir``, ``check-metrics``, ``check-scan-engine``, ``check-scan-top``,
``check-x`` and the fault checks), with the scan checks pointed at the final databases. A clean rebuild is
``make clean signoff``. The run takes hours, so it is kept out of CI.

When a level fails to build, neither the sign-off runs that need it nor the own checks are started, because
they would judge the databases of an earlier build. Every step is still listed in the summary, which is
kept in ``build/release/summary.txt`` with the log of each step.

=========  =========================================================================================
Outcome    Meaning
=========  =========================================================================================
done       the level was built to GDS
PASS       the sign-off command passed the level
OPEN       the sign-off command failed only on items listed in ``signoff/pending``, so the level is not
           signed off
FAIL       the level did not build, the sign-off command failed it on an item that is not listed, or
           an own check failed or could not run
ERROR      the sign-off command could not read the level's configuration
NONE       the sign-off command ended without a verdict (a crash or a time-out)
pass       the own check passed
open       the own check ran and failed, and its target name stands as a key in ``signoff/pending``
NOT RUN    a level that the step needs did not build
=========  =========================================================================================

The last line reads ``SIGNED OFF`` only when both levels pass and every own check passes. Otherwise it reads
``NOT SIGNED OFF`` and says why. The run exits with an error when any step failed or could not run. A run
whose misses are all listed in ``signoff/pending`` exits without an error, but it is still not signed off.

Status
======

``make handoff-engine`` last ran on the signed-off engine of clean-5 (signoff-14, the current RTL and
constraints) and wrote its 10 views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at SS and FF, and
the SDC of each mode. ``make handoff-top`` last ran on the top's route-13 after its flavour ECO (ecovt-8),
built from the current RTL of ea43428 and constraints, and wrote its 10 views: GDS, LEF, Liberty at SS, TT
and FF, netlist, SPEF at SS and FF, and the SDC of each mode. That top is not signed off: its sign-off run
top-12 ends SIGNOFF OPEN, with 23 router violations, 4 deck errors and 4 LVS shorts at the engines' edges,
and the engine LEF that the top was laid out on differs from the routed engine's by 0.55 um of
obstruction at the engine's west edge (the README).

``make signoff`` has not been run from an empty build folder as one command, since rebuilding both levels
and signing them off takes most of a working session. Run as one command on a built folder
(make-signoff-1 in the run records), it rebuilt what had changed and repeated both levels' sign-off runs.
