Stage restarts by content
=========================

The flow used to restart a stage when one of its scripts was newer than the stage's database, and left the rest to the stock flow's targets, which follow the dates of every earlier result and of the RTL. A checkout laid anew therefore ran both levels again from synthesis, and the finishing steps had to go through ``do-`` targets so that the stock targets could not rebuild earlier stages (P10).

Each stage of each level now has a sha256 digest of the content of what it reads, taken with the digest of the stage before it, so that an edit reaches every later stage. ``scripts/stage_digest.py`` computes it from a list of files and settings. A stage runs only when its database is missing or ``build/LEVEL/stamps/STAGE.sha256`` is missing or differs from the digest. It first removes its own stamp and those of the later stages, runs through the stock flow's ``do-`` targets or the project's own scripts, and writes its stamp when it has run through. No stock target that follows dates is called any more. The settings are ``FLOW_HOME``, ``PDK_ROOT``, ``NUM_CORES`` and every other variable set on the make command line except ``BUILD`` and ``PYTHON``. They enter at synthesis and so reach every stage.

============ ==================== ===========================================================================================
stage        database             inputs besides the digest of the stage before
============ ==================== ===========================================================================================
synth        1_synth.odb          RTL, the level's config.mk, flow/lib/settings.mk, the level's flow.sdc and func.sdc, the settings; at the top also the partition's LEF and three libraries
floorplan    2_floorplan.odb      every other file of flow/lib, flow/LEVEL and constraints/LEVEL
place        3_place.odb          none
cts          4_cts.odb            tree.tcl and clock.tcl of the level, flow/lib/clock_tree.tcl; at the top also the partition's three latency files
grt          5_1_grt.odb          flow/lib/global_route.tcl, the top's global_route.tcl and buffer_chains.tcl
route        5_3_fillcell.odb     flow/lib/fill.tcl, flow/lib/antenna_route.tcl
repair       5_route.odb          flow/lib/extract.tcl, flow/lib/route_repair.tcl
final        6_final.gds          at the top, the partition's GDS, or its absence
views        views/channel.lef    flow/lib/views.tcl and the stage the views come from (3_place or 6_final); partition only
============ ==================== ===========================================================================================

The detailed route and the repair rounds became stages of their own, so that each is judged after the one before it has run. ``route-LEVEL`` runs both. ``abstract-channel`` keeps views of the routed partition while their stamp matches the routed digest, and otherwise writes views from placement. ``stamp-LEVEL`` writes stamps for a build folder made before the stamps existed. It takes every database whose earlier stage is stamped as built from the present files.

Runs
----

Every run used two threads and a build folder of its own, ``D=/var/cache/scrubwren/digest_build``, and the flow of this change. Only the partition ran for real, through synthesis, floorplan and placement, and its views and tree. The top ran only as dry runs (``make -n``). A dry run is conclusive here because every decision is taken by the Makefile while it expands the stage's steps, and the stock flow is never asked whether a result is stale.

From an empty folder, ``make place-channel BUILD=$D/fresh NUM_CORES=2`` ran synthesis, floorplan and placement in 3 min 26 s. The netlist ``1_2_yosys.v`` is identical, byte for byte, to that of P12 (19,255 cells, 782 of them buffers from abc), so the ``do-`` targets synthesize as the stock ``synth`` target did. ``make abstract-channel`` then wrote the placement views in 22 s.

Case 1: every file touched
~~~~~~~~~~~~~~~~~~~~~~~~~~

All 285 files of the checkout were touched (``find . -path ./.git -prune -o -type f -exec touch {} +``), and the placed partition was built again::

   $ make place-channel BUILD=$D/fresh NUM_CORES=2
   channel: synth is current
   channel: 19255 cells at synthesis, 782 of them buffers from abc
   channel: floorplan is current
   channel: place is current

It took 0.55 s. A dry run of the former Makefile on the same folder clears floorplan and placement (``clean_floorplan clean_place``), and the stock ``synth`` target that it calls would run ``do-yosys-canonicalize``, ``do-yosys`` and ``do-1_synth`` again.

For the later stages, copies of P12's two level folders were put in ``$D`` and stamped with ``make stamp-channel stamp-scrubwren BUILD=$D NUM_CORES=2`` (nine stages of the partition, eight of the top). P12 was built at eight threads, so these stamps declare a state it was not built in. That is what adopting a build means, and it is why a build folder made before the stamps must be adopted at the thread count it was built with (eight for ``build/``). After a second touch of every file, ``make -n views-channel final-scrubwren BUILD=$D NUM_CORES=2`` printed ``is current`` for all 17 stages and ran nothing. The former Makefile's dry run of the same goals clears floorplan, placement, tree and routing at both levels and calls the stock ``synth`` target, which follows the dates of the RTL.

Case 2: a blank line in the partition's tree script
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With an empty line added at the end of ``flow/channel/tree.tcl``, ``make -n views-channel`` printed::

   channel: synth is current
   channel: floorplan is current
   channel: place is current
   channel: cts runs
   channel: grt runs
   channel: route runs
   channel: repair runs
   channel: final runs
   channel: views runs

``make cts-channel BUILD=$D NUM_CORES=2`` then ran the tree alone (``clean_cts``, ``do-cts``, 1 min 4 s), and a dry run of ``views-channel`` after it showed the tree current and global route, detailed route, repair, finish and views to run. With the line taken out again, ``make -n cts-channel`` shows the tree to run once more, because its stamp now holds the digest of the edited script.

The top follows the partition's views by content. With one line appended to ``views/latency_slow.txt``, ``make -n final-scrubwren`` showed the top's synthesis, floorplan and placement current and its tree, global route, detailed route, repair and finish to run. With the file restored and every view touched, nothing ran.

============================================= ============================================= ==========================================
case                                          former Makefile (file dates)                   stage digests
============================================= ============================================= ==========================================
every file touched, partition placed          synthesis, floorplan, placement again          nothing runs
every file touched, both levels at GDS        both levels again from synthesis               nothing runs
blank line in ``flow/channel/tree.tcl``       not run                                        partition from the tree to its views
one line added to the partition's latency     not run                                        top from the tree to the finish
============================================= ============================================= ==========================================

A digest that cannot be made stops the run. With ``RTL_FILES=/tmp/none.sv`` (a file that does not exist)::

   stage_digest.py: no input file /tmp/none.sv
   Makefile:185: *** no digest for channel_synth.  Stop.

Not checked and not covered
---------------------------

- No stage of the top, and no stage of the partition beyond its tree, ran for real with the new rules. ``make ci`` was run from a fresh clone only as a dry run, which lists every stage of both levels through placement to run.
- A dry run writes no views, so it cannot show the top running again after the partition's views change. A real run reads the views when the top's stages are reached. For the same reason a dry run of ``views-channel`` and ``final-scrubwren`` in one call shows placement views written after the routed ones. A real run, or the two goals in separate calls as ``make signoff`` makes them, keeps the routed views.
- The Makefile's own steps are not in any digest, nor the tools (OpenROAD, Yosys, KLayout), the stock flow's scripts and the kit's files beyond their paths, the sign-off command's SDC helper that the constraints source, or variables set in the environment. After a change to any of them, the stages concerned must be cleared with ``clean-LEVEL`` or by removing their stamps.
