.. ---------------------------------------------------------------------------
.. r02b_make_signoff.rst  make signoff from a clean build folder
.. ---------------------------------------------------------------------------

==============================================
r02b  make signoff from a clean build folder
==============================================

``make signoff`` was run in a fresh checkout of commit 75cdc87 with an empty build folder, on 8 cores
(taskset) beside another run. It rebuilt synthesis, floorplan, placement, scan, tree, global and detailed
route and the ECO stage, then stopped at the final stage::

    sha256sum: build/sarmiento_dpc/fill.json: No such file or directory
    make[1]: *** [Makefile:175: build/sarmiento_dpc/final.hash] Error 1

The final stage hashed the fill rules before anything had written them. Commit c0cf6d2 made them a
prerequisite, and the same folder was then taken on with ``make gds clock-reports picture``, the
sign-off command and ``make own-checks``, which is what the rest of ``make signoff`` runs. The build to
the ECO stage took 21.5 minutes.

The sign-off command ended SIGNOFF FAIL with 18 checks passed. Structure, crossings, equiv, rtl, the
netlist part of gatesim, power and ir could not run, because Yosys refused the final netlist::

    ERROR: Cannot add cell `\clknet_0__13430__split_0' because a signal with the same name was
    already created at .../layout/final.v:30551.7-30551.31!

The tree step of this flow named a split clock buffer after its net. The same two split nets also
carried partial parasitics (check parasitics). The flow of commit 41bd591 (r03) names the added
buffers apart from their nets. Placement did not repeat the one of r02: this build's port skew passed
and its clock-pin slew was 455 ps on 46 pins, against 465 ps on 40 in r02.

What this run shows: ``make signoff`` rebuilds the block to GDS from committed files once the fill
prerequisite is in place, and its sign-off result depends on the tree naming fixed in r03. A whole
``make signoff`` on the flow of r03 has not been run.
