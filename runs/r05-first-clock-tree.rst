Run 05: first clock tree, stopped before repair
===============================================

The new stage ``flow/cts.tcl`` was run on a copy of run 03's placed database (commit 0d7a59f) with 6 threads,
the slow and fast libraries loaded. It builds the plan's structure: a trunk of three BUFx16f buffers from the
``core_clk`` pin at the south-west corner, along the south edge and north to the centroid of the 14,145
``core_clk`` sinks at (114.8, 91.5) um, 181.8 um in all, on M6 and M7 with a rule of double width and
spacing. The seven unit clock gates hang on the trunk's end, next to a buffer for the 609 ungated registers.
``clock_tree_synthesis`` then grows a tree below each gate and for ``fab_clk`` (1,827 clock buffers), and
buffers are padded in front of the shallow gates. The macros' clock pins are taken off before the tree and
hung on the ungated branch afterwards.

Setup repair at both corners had not printed its first progress line after two minutes and was stopped at
716 s. The figures below come from the tree alone, with the constraints read again and no repair, measured by
``scripts/clock_report.tcl``.

Figures
-------

========================  ==========  ==========  ===============
branch (SS, ps)           mean        skew        insertion
========================  ==========  ==========  ===============
core_clk domain           353.3       86.8        429.0
ungated registers         358.1       86.8        429.0
ctrl                      367.4       16.4        402.6
gram                      342.6       29.5        386.3
inv                       355.5       24.1        393.2
recon                     352.3       11.9        380.9
ingest                    333.9       1.5         357.8
reduce                    323.6       4.5         348.3
vec_port                  333.5       0.1         355.3
fab_clk                   98.9        5.7         109.9
========================  ==========  ==========  ===============

Skew at FF is 68.2 ps for the domain. Before repair, setup is -59.8 ps at SS and hold -84.3 ps at SS and
-128.5 ps at FF, the worst at macro inputs. The report ends::

    clock tree: FAIL, core_clk branch ungated skew 86.8 ps at slow, core_clk skew 86.8 ps at slow, core_clk insertion 429.0 ps at slow

Diagnosis
---------

The macro clocks arrive late instead of 50 ps early: the angle buffers 8 to 10 ps ahead of their registers,
the Gram buffers 37 to 50 ps behind and the vector buffers 93 to 105 ps behind. Each macro pin and up to 65 um
of wire were hung on a leaf net, which slowed that net and its registers too. This alone makes the 86.8 ps
domain skew and the 429 ps insertion. The gated branches by themselves span 321 to 376 ps. The last trunk
segment is about 119 um, twice the others.

Fix for the next run: give each macro its own buffer from a net one or two levels above the leaves, chosen
after measuring with the load connected; add the missing trunk buffer; then repair setup at the slow corner
and hold at both.

Not reached in this run: repair after the tree, routing, extraction.
