Timing ECO with the wires kept through extraction (eco_2)
=========================================================

``eco_2`` ran ``flow/eco.tcl`` on a copy of the ``route_5`` database
(``6_final.odb``), through the flow's ``run`` target of the variant ``eco`` as
``make eco`` does, on 4 threads (``make eco`` uses 7). The committed script
differs from the one that ran only in its comments. It made the same repairs as ``eco_1`` and its
detailed route ended with 0 violations.

Cause
-----

The script extracts parasitics before the repairs, and extraction rewrites
every net's wire in place while it builds the RC network. We counted the
opcodes of all 80,091 signal wires before and after ``extract_parasitics`` in
one session:

.. list-table::
   :header-rows: 1

   * - Opcode
     - As the router wrote them
     - After extraction
   * - path
     - 1,160,944
     - 80,091
   * - junction, short
     - 0
     - 99,836 and 2,020
   * - point
     - 1,645,860
     - 689,757
   * - patch rectangle
     - 133,643
     - 0
   * - pin reference
     - 0
     - 262,468

The router writes one path for each segment. Extraction joins them into one
branching path a net, with turns inside a path, and drops the patch
rectangles that the router added for minimum area. The router's reader takes
a turn for a new segment only when the next point is a plain point, so where
a turn ends on an extended point it joins two points that differ in x and y.
This is ``net1017`` after extraction::

   Metal1 (406560 1227660) ITERM Via1_XY (407040 1227660) (407040 1219680)
       (407280 1219680) (407280 1217670 0) ITERM

and it gave the error of ``eco_1``::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(407.28, 1217.67) end=(407.04, 1219.68), layer Metal2 on net net1017

In ``6_final.odb`` the same net has four separate Metal2 paths, which the
router reads correctly. The 2,782 nets with extended points are the same
before and after extraction, so destroying them in ``eco_1`` only removed the
error. The other nets were still read without their patches and with joined
segments, which gave 178,678 min-area markers on Metal2 and 348,475 shorts
in the first pass.

Fix
---

``flow/eco.tcl`` copies each signal wire into a spare ``dbWire`` before
``extract_parasitics``, writes the SPEF, and attaches the copies back to their
nets before the SPEF is read. Both extractions (before the repairs and after
the route) do this. A count after the restore matched the router's own
encoding opcode for opcode, and the written ``6_1_fill.odb`` holds 133,640
patch rectangles and no junction. The nets with extended points no longer
lose their wires, so only the 154 nets on changed cells are routed again. The script also sources the platform's
global-route layer adjustments (``flow/fastroute.tcl``) before
``global_route -start_incremental``, since the database does not keep them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eco_1``
     - ``eco_2``
   * - Nets routed again
     - 2,936
     - 154
   * - First pass of the router
     - 601,903 violations
     - 1,534 violations
   * - End of the first route
     - stopped
     - 0 violations after 5 passes, 28 minutes
   * - Antenna round (19 diodes)
     - not reached
     - 412 violations in the first pass, 0 after 4 passes, 20 minutes
   * - Nets over the antenna ratio at the end
     - not reached
     - 1 (``net8599``)
   * - Setup WNS and TNS, slow corner (ns)
     - -0.80 and -2.60 before the repairs
     - -0.51 and -31.79
   * - Hold WNS (ns)
     - -0.19 before the repairs
     - -0.01

Lines from the log::

   ECO: 73 cells added, resized or moved
   ECO: 154 nets on changed cells
   [INFO DRT-0199]   Number of violations = 1534.
   Metal Spacing      609      0    250      0      4      2      2
   [INFO DRT-0199]   Number of violations = 926.
   [INFO DRT-0199]   Number of violations = 911.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 8 antenna violations.
   [INFO GRT-0015] Inserted 19 diodes.
   [INFO DRT-0199]   Number of violations = 412.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 1 net violations.
   worst slack max -0.51
   worst slack min -0.01
   tns max -31.79

The whole script took 83 minutes on 4 threads, 77 of them in the two
detailed routes (each with 13 to 14 minutes of pin access).

Each call of ``detailed_route`` repeats pin access for the whole block, and
each of the first passes visits the whole die whatever the size of the change
(about 10 minutes each on 4 threads), so a small ECO still costs about 35 to
45 minutes a route.

The routing is clean, but setup is not. The repairs mended the frame-buffer
read paths of the report before the ECO (``read_data[15]`` at -0.80 ns) and
hold, and left 40 setup misses on the scan-enable pins of the history
registers (``u_merge/u_hist[0].word[8]`` at -0.51 ns). Their path runs from
``scan_en`` through ``fanout14918``, an ``sg13g2_buf_1`` that
``repair_design`` added with 8 loads and 0.156 pF (0.975 ns slew). The
repairs judge new nets by wire-load models (EST-0027), so that buffer looked
adequate. Sign-off holds ``scan_en`` constant in both modes, so this path is
timed only by the flow's constraints.

Not checked
-----------

The 609 Metal1 spacing markers of the first pass came in the same number in
``eco_1``, and the fourth pass cleared them. The router writes its report only
at the end, so their place was not seen. One net (``net8599``) is still over
the antenna ratio. The report and GDS steps (``do-6_report do-gds``) and the
sign-off run on the ECO database were not run. The effect of the layer
adjustments alone was not measured. The run ended with a Tcl error after
``6_1_fill.sdc`` was written, because the script was edited (comments only)
while it ran and the interpreter read the added bytes at its end. Both files
were complete.
