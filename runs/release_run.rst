Release run: ``make signoff`` from a clean clone
=================================================

``make signoff`` builds both levels from the committed files to GDS, writes the
hand-off views, runs ``signoff`` on each level and then the project's own scripts.
Until this run every result in ``runs/`` came from stages started one by one, and some
of them by hand (P25 and P26). This record follows one run of the whole target in a
clean clone, with an empty build folder, at 8 threads.

Run R1
------

Started 2026-12-25 08:44 UTC: ``git clone`` of commit edd46e1 into a scratch folder,
then ``make signoff`` there, beside the P26 stages, their sign-off run and a CI run on
the same machine. Commit edd46e1 predates the top's setup ECO stage (a5af331) and the
fix to the top's typical view (c07d80b), so this run is expected to stop at that view,
after the top's GDS; the stages after it are left to a later invocation of the same
target in the same clone once it holds the later commit. Each stage then reruns only if
the content of its inputs changed (``flow/stamp.py``), and the stamps of the stages
that R1 finishes are the same at both commits.

What R1 reached by the time this record was written, with each result compared to the
working build from which T7 and P20 to P26 came:

.. list-table::
   :header-rows: 1

   * - stage
     - finished (UTC)
     - compared with the working build
   * - tile synthesis to placement
     - 08:51
     - not compared on its own (the outputs below match)
   * - tile tree, routing (68 min), threshold ECO and GDS
     - 10:13
     - ``6_final.v`` and ``6_final.def`` identical byte for byte; ``6_final.spef``
       identical but for its date line; ``6_final.gds`` identical by KLayout's
       ``LayoutDiff`` (the files differ only in the GDS time stamps)
   * - tile views (slow, fast, typical Liberty, LEF, latencies)
     - 10:14
     - identical byte for byte
   * - top synthesis
     - 10:16
     - ``synth.v`` identical once the clone's root path is replaced by the working
       build's (the path stands in the source attributes)
   * - top floorplan and placement with setup repair
     - 10:27
     - ``placed.odb`` identical byte for byte
   * - top clock tree (36 min)
     - 11:03
     - ``4_cts.odb`` and ``4_cts.sdc`` identical byte for byte to P24's tree, from
       which P25 and P26 came
   * - top global route with its repair (18 min)
     - 11:21
     - ``5_1_grt.odb``, ``5_1_grt.sdc`` and ``route.guide`` identical byte for byte to
       P24's, from which P25's detailed routing started

   * - top detailed routing, first pass, and the clock balance on it
     - 12:50 (about)
     - ``clock_eco`` and ``route_eco`` lines of the log identical to P25's, line for
       line (136 clock groups, 125 delay buffers, 158 nets routed again)
   * - top timing repair on the extracted routed design
     - 13:25 (about)
     - the repair's ``RSZ`` lines identical to P25's as far as they were compared (146
       lines, up to the last repair's 60 setup endpoints)
   * - top detailed routing with both ECO passes (2 h 49 min, 31.5 GB peak)
     - 14:10
     - ``5_2_route.odb`` identical byte for byte to P25's
   * - top final report, threshold ECO (574 cells to SLVT, as P25) and GDS
     - 14:17
     - ``routed.odb`` and ``6_final.v`` identical byte for byte to P25's
   * - top views
     - 14:18
     - slow and fast written; the typical view stopped, as expected at this commit::

           Error: write_views.tcl, 7 can't read "::env(TYPICAL_LIB_FILES)": no such variable
           make: *** [flow/flow.mk:159: .../build/tourmalet_lsu/tourmalet_lsu.lef] Error 2

       ``make signoff`` ended with exit 2 after 5 h 34 min.

So run T7's tile and P25's routed top, from which P26 was built, are what ``make``
builds from the committed files, in 5 h 33 min from a clean clone to the top's GDS. It also shows that the tile's floorplan
stamp, whose inputs' content changed after T7 (the floorplan script gained the top's
parts), reruns a stage whose output does not change.

Not reached: the top's setup ECO stage and views at the later commit, the hand-off
copy, both sign-off runs and the project's scripts. These are left to ``make signoff``
in the same clone once it holds the later commit; by the content stamps it should
rerun none of the stages above.
