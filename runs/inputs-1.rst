Build inputs, first run
=======================

The top flow reads the partition's views (abstract, slow and fast timing
views with their clock latencies, netlist and parasitics) from
``build/views/`` and ``build/stage/``. Up to release 1.1 the library step of
the top read the slow timing view only if the file was there, and the top's
make targets did not list most of the views they read. ``make top-final`` on
an empty tree therefore ran the first nine top steps without the slow view
and built a different top, as the release 1.1 record says in "Release 1.0
still rebuilds". This run makes every input that the build writes a required
one, and rebuilds release 1.1 from the changed flow with ``build/`` empty.

Where inputs were optional
--------------------------

A search of ``flow/``, ``flow/top/``, ``scripts/``, ``eco/`` and the make
files for inputs read only when present, and for targets that read built
files they do not list, found these places. Line numbers are those after the
change.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - place
     - found, and changed to
   * - ``flow/top/kit.tcl`` 28
     - the slow view was read only if ``STAGE_LIB`` was set and the file
       existed; it is now always read
   * - ``flow/settings.tcl`` 9, ``flow/views.tcl`` 8, ``flow/14_gds.py`` 10,
       ``flow/top/14_gds.py`` 12
     - ``STAGE_DIR``, ``VIEWS_DIR`` and ``TOP_DIR`` fell back to the released
       ``build/`` folders when unset, so the ECO's stream step could have
       streamed the released top; they are now required
   * - ``Makefile`` 6 to 9
     - ``-include`` of the flow, check and ECO make files, now ``include``
   * - ``Makefile`` 73
     - ``make views`` copies files that it did not list
   * - ``flow/stage.mk`` 33, 112, 125, 131
     - the scan chains, the final netlist and DEF, the view netlist and
       parasitics, and the latencies had no rule; each now names the step
       that writes it
   * - ``flow/stage.mk`` 43, 56
     - the floorplan check and its cases read the scan chains
   * - ``flow/top.mk`` 13
     - every top step reads the abstract and the slow view, and only
       ``1_floorplan`` listed the abstract
   * - ``flow/top.mk`` 14, 76
     - ``10_cts`` reads both latency files
   * - ``flow/top.mk`` 81, 83, 86, 192
     - ``11_groute``, ``12_route``, ``13_final`` and ``12_eco`` read the fast
       view
   * - ``flow/top.mk`` 91
     - the top's final netlist, DEF and parasitics had no rule
   * - ``flow/top.mk`` 31, 56, 61, 95, 109
     - the pictures, the floorplan checks and the stream read the abstract,
       and flat timing reads the top's netlist
   * - ``eco/eco.mk`` 7, 17, 20
     - the ECO step reads the fast view and the released netlist, and its
       stream the abstract; its outputs had no rule
   * - ``tests/checks.mk`` 7, 61, 65, 93, 97, 112, 116
     - the scan shift, SLVT share and M7 supply checks read netlists, chain
       files and the abstract

The project's own check scripts (``scripts/scan/run.sh``,
``scripts/fourstate/run.sh``, ``scripts/vt/share.tcl`` and
``scripts/flat/flat_design.tcl``) already fail on a missing input, and were
left as they are. None of the changes alters a command that draws or times
the layout, so the released layouts must come out unchanged.

A missing view now stops the step
---------------------------------

With the partition's views built, the top's first step was asked for a slow
view that does not exist. Make stops before any step runs::

    $ make build/demo_top/1_floorplan.odb TOP_DIR=build/demo_top \
        TOP_STAGE_LIB=build/views/missing/adf_stage_slow.lib
    make: *** No rule to make target 'build/views/missing/adf_stage_slow.lib',
        needed by 'build/demo_top/1_floorplan.odb'.  Stop.

The step itself, run with the same environment as make gives it, ends with
exit status 1 and writes no database::

    [ERROR STA-1000] build/views/missing/adf_stage_slow.lib can't be read: No such file or directory (os error 2)
    Error: 1_floorplan.tcl, 5 STA-1000

The same step from the release 1.1 flow scripts, on the same inputs, ended
with status 0, wrote ``1_floorplan.odb`` and gave only
``[WARNING ORD-2011] LEF master adf_stage has no liberty cell.``

The rebuild
-----------

In this branch, with ``build/`` empty::

    make top-final
    make views

``make top-final`` synthesized both levels, built the partition, its
abstract and its slow and fast views, and only then ran the top's steps, in
8 min 47 s. ``make views`` added the typical view, the ECO, its stream and
pictures, and the hand-off copies in 61 s. The budget rounds ended as at the
release::

    budget rounds: round 1 applied 99 changes
    budget rounds: round 2 applied 2 changes
    budget rounds: round 3 listed no change

The first 16 hex digits of the SHA-256 of each file follow. The figures of
release 1.1 come from its record and from the third clean make signoff run;
where those give eight digits, the eight agree.

=================================  ==================  ==================
file                               release 1.1         this run
=================================  ==================  ==================
``build/top/final.v``              b8f761c464040c5c    b8f761c464040c5c
``build/top/final.def``            b4400eb3            b4400eb35b87593f
``build/top/final.spef``           c545de050c9e5e32    c545de050c9e5e32
``build/top_eco/final.v``          b8f761c464040c5c    b8f761c464040c5c
``build/top_eco/final.def``        c15aff2b            c15aff2b5f3fd758
``build/top_eco/final.spef``       ffc1ac2a91f637c3    ffc1ac2a91f637c3
``build/stage/final.v``            fc28cf502b9b5911    fc28cf502b9b5911
``build/stage/final.def``          not recorded        0dfc81211357221a
``adf_stage.lef``                  6c44961d0a272466    6c44961d0a272466
``adf_stage_slow.lib``             b3c672e262c4b729    b3c672e262c4b729
``adf_stage_typical.lib``          523861d035a56c97    523861d035a56c97
``adf_stage_fast.lib``             a2bfc67ebfdacdd7    a2bfc67ebfdacdd7
``adf_stage.spef``                 945198dd9aae8b20    945198dd9aae8b20
=================================  ==================  ==================

The partition's netlist is recorded as the hand-off's ``adf_stage.v``, which
is the same file. The partition flow writes no parasitics of its own
(``build/stage/final.spef``); its view ``adf_stage.spef`` is compared
instead. Both streams hold the time at which they were written, so only
their sizes were compared: 85,381,752 bytes for the partition and
190,157,484 for the top after the ECO, as at the release.

Sign-off's drc windows
----------------------

Sign-off's drc ran on the rebuilt top after the ECO::

    signoff run signoff/adf_top_eco.toml --only drc -j 8 --out build/so_top_eco_drc

    PASS  drc          3 of 3 items passed, 1709 s
            note: the deck ran on 402 of the die's 2010 windows; --seed draws others
            note: 187605 markers lie in 14 rules that stock blocks break too, and are not judged

It leaves one stream per window in its drc folder (``window0.gds`` to
``window401.gds``). Each holds, flat and in die coordinates, the whole
shapes that touch its window, so an M9 strap that runs the die's height
appears in every window it crosses. Every window also holds the die area
shape (layer 235), which ``scripts/drc_windows.py`` leaves out when it looks
at every layer. With the x ranges of the four changed straps on M9, over the
whole die height, the script gave::

    box west_vdd: x 0.436 to 1.006 um, whole die height: 31 windows
    box west_vss: x 2.026 to 2.596 um, whole die height: 31 windows
    box east_vdd: x 288.676 to 289.246 um, whole die height: 29 windows
    box east_vss: x 290.266 to 290.836 um, whole die height: 29 windows
    drc windows: 60 of 402 windows overlap a box

These are the counts of the third clean make signoff run, 60 windows with
31 at the west edge and 29 at the east. With x ranges outside the die (-3.0
to -0.5 and 292.0 to 296.0 um) it found no window, on M9 and on every
layer. It failed, as it
must, on an empty folder and on a cut stream::

    drc windows: FAIL, build/probe_cases/empty holds no window streams (window*.gds)
    drc windows: FAIL, cannot read build/probe_cases/cut/window1.gds: Unexpected end-of-file (position=3999998, ...)

Reading the 402 streams takes about 9 s, on one layer or on all.

Own checks
----------

``make -k own-checks`` then ran on this build, with the partition's final
netlist for the scan shift and SLVT share as ``make signoff`` gives them,
and ``make vt-share`` on the top after the ECO. Every check passed and each
failing case failed as it must, with the figures of the third clean make
signoff run: flat timing +29.0 ps setup at SS and +8.1 ps hold at FF in
``func`` on both tops, +278.1 ps setup in ``shift``, 56.6 ps of skew at SS,
and an SLVT share of 8.8% at the top.

What was not checked
--------------------

The earlier run's list of windows was not kept, so only its counts could be
compared. Sign-off's note implies a fixed draw without ``--seed``, and the
window count, the marker count and both edge counts agree. No sign-off check
other than drc and no CI step was run on this branch, since the layouts are
byte-identical. Unset folder variables were not tried, and neither was a
missing input of every other listed target. The release 1.1 record still
says that ``make top-final`` on an empty tree builds a different top, which
holds for that release and was left as written.
