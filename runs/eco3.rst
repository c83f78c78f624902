ECO 3: the line tag after a core reset, in metal and vias
========================================================

ECO 3 makes release 1.3's line-tag rule on ECO 2's routed layout with four
spares of module 60 (``make eco3``). A plan script finds the net that
decodes point 0 for the tag select by its function in the 1.2 netlist,
picks the spares and the nets to join, and writes an edit list. One layout
session makes the edits, a second routes the ten changed nets with every
other wire held, and the routes are spliced into the edited DEF. The runs
below were made on this machine in the development build, and the layout
was read with the sign-off command and the project's checks.

The plan
--------

The plan script simulates the 1.2 netlist with random words on every
register output and finds the nets whose word is the AND of the six
``beat_point`` outputs' complements (the registers keep their RTL polarity,
and QN is their only output)::

    plan: point 0 decode _046633_, driven by _089434_ (AND3x2_ASAP7_75t_L), 3 nets carry it or its complement
    plan: the decode reaches 144 tag registers and nothing else
    plan: spare module 60 (18.9 um), gates spare_60_nor2_0 spare_60_inv_0 spare_60_aoi21, flop spare_60_dff_0 on clknet_leaf_123_core_clk, 11.0 um from the tag registers
    plan: desc_valid low net _015358_, 5 loads, 4.3 um from the spare, span 16.1 um (1 nets carry it)
    plan: core reset high net net3658, 13 loads, 4.0 um from the spare, span 5.1 um (238 nets carry it)
    plan: scan enable net net2814, 33 loads, 4.1 um from the spare, span 11.1 um (497 nets carry it)
    plan: spare_60_dff_0 joins the chain ahead of u_chain.desc_tail[2]$_SDFFE_PP0P_ (1.9 um, scan input _015370_ ...)
    plan: 15 pin connections on 10 nets

The other two nets of the decode's function are its inverted copy
``_046634_`` and that copy's inverter ``net2187``, both behind ``_089435_``,
one of the decode's four loads, so an edit at the decode's root reaches
them all. Everything that the decode reaches through logic is a D pin of
``bound_tag`` or ``desc_tag``, which is why the four loads (the desc_tag
select, the bit-13 multiplexer, and the ``bound_tag`` data and enable that
synthesis folded with ``desc_valid``) need no edit of their own.

The edit list::

    net eco3_point_zero
    net eco3_tag_select_n
    net eco3_desc_seen_n
    net eco3_desc_seen_next
    connect _089434_ Y eco3_point_zero
    connect spare_60_nor2_0 A eco3_point_zero
    connect spare_60_nor2_0 B eco3_desc_seen_n
    connect spare_60_nor2_0 Y eco3_tag_select_n
    connect spare_60_inv_0 A eco3_tag_select_n
    connect spare_60_inv_0 Y _046633_
    connect spare_60_aoi21 A1 eco3_desc_seen_n
    connect spare_60_aoi21 A2 _015358_
    connect spare_60_aoi21 B net3658
    connect spare_60_aoi21 Y eco3_desc_seen_next
    connect spare_60_dff_0 D eco3_desc_seen_next
    connect spare_60_dff_0 QN eco3_desc_seen_n
    connect spare_60_dff_0 SE net2814
    connect spare_60_dff_0 SI _015370_
    connect u_chain.desc_tail[2]$_SDFFE_PP0P_ SI eco3_desc_seen_n

The stage
---------

The first run of the stage was the one kept. The edit session moved the
15 pins and found the touched nets equal to the plan's ten::

    eco3: 15 pins moved, 10 nets to route, no cell added, removed, moved or resized

The route held 79,159 nets as 1.5 million special shapes and routed the
ten nets on M2 and M3. Detailed routing went from three violations to none
in four iterations, in about ten seconds::

    eco3_route: 79159 nets held with 1515485 shapes, 10 nets to route
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    splice: 10 nets of build/flow/rinjani_pke_eco3/plan/nets.txt copied, highest layer M3

The whole stage takes about a minute and a half, most of it in the two
timing sessions.

Timing of the changed paths
---------------------------

The stage times the start and the result with their extracted parasitics,
setup at SS and hold at FF, with ``scan_en`` free as in the flow
(``eco3_before.log``, ``eco3_after.log``). The worst path through each net:

.. list-table::
   :header-rows: 1

   * - net
     - setup before
     - setup after
     - hold before
     - hold after
   * - ``_046633_`` (the select)
     - +226.3 ps
     - +153.8 ps
     - +66.3 ps
     - +78.9 ps
   * - ``eco3_point_zero``, ``eco3_tag_select_n``
     - new
     - +153.8 ps
     - new
     - +93.1 and +78.9 ps
   * - ``eco3_desc_seen_n`` (flag and scan)
     - new
     - +285.0 ps
     - new
     - +22.0 ps
   * - ``eco3_desc_seen_next``
     - new
     - +318.3 ps
     - new
     - +29.3 ps
   * - ``_015358_`` (``desc_valid``)
     - +322.6 ps
     - +314.2 ps
     - +19.4 ps
     - +22.3 ps
   * - ``net3658`` (reset)
     - +244.3 ps
     - +238.6 ps
     - +126.6 ps
     - +111.2 ps
   * - ``_015370_`` (scan)
     - +435.3 ps
     - +424.2 ps
     - +24.3 ps
     - +26.6 ps

The two spare gates in the select cost 72.5 ps of its 226.3 ps of slack.
No path of the change misses hold, so no spare buffer was needed. The
block's worst setup slack stays at +28.5 ps in the flow's timer.

Sign-off of the layout
----------------------

A sign-off run of ``rinjani_pke_eco3`` without the function group
(``build/signoff/eco3_try1``), before the bench changes were in, some
lines::

    PASS  equiv        6 of 6 items passed, 180 s
    PASS  frozen       6 of 6 items passed, 212 s
    PASS  rtl          6 of 6 items passed, 236 s
    PASS  lvs          7 of 7 items passed, 334 s
    PASS  routing      6 of 6 items passed, 590 s
    FAIL  rebuilt      5 of 6 items passed, 1 s
            fail views_1.2/rinjani_pke_tt.lib: 1 entries differ from build/flow/rinjani_pke_eco3/views/rinjani_pke_tt.lib: (its groups)

Its figures were ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` 0, ``nets_rerouted`` 10, setup +27.2 ps and hold +1.0 ps
at SS. The ``goals`` errors of that run were the throughput figures, which
only the bench measures.

**Views.** The Liberty views rebuilt from the 1.3 layout were compared with
release 1.2's table by table (``make eco3-compare-views``). No table moves
by more than 0.1 ps at any corner (3,472 tables each, none beyond 0.5 ps
and 1%), the largest being the ``chain_in_data[88]`` setup check at FF.
The sign-off command's rebuilt check still failed the typical view, which
has 839 table templates against 840 in 1.2: one index point of the clock
slew moved, and two templates that differed in 1.2 became one. Release 1.3
therefore ships its own views under ``views_1.3/``.

The whole level, run again on the same layout with the bench changes in
(``build/signoff/eco3_try2``), passed every check but ``record``, which has
no row before the release run::

    PASS  bench        16 of 16 items passed, 211 s
    PASS  coverage     3 of 3 items passed, 292 s
    PASS  equiv        6 of 6 items passed, 349 s
    PASS  gatesim      24 of 24 items passed, 1111 s
    PASS  mutants      2 of 2 items passed, 1416 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF FAIL rinjani_pke_eco3 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

**Proof against the RTL.** The project's own proof (``make eco3-equiv``)
pairs registers by name and by behaviour. On the ECO 3 netlist as it is, it
found no partner for ``spare_60_dff_0``, whose name says nothing of the
register that it now holds, and gave no answer after 4.5 minutes (172 golden
and 175 spare registers without a partner). With the core and fabric resets
named, the run was ended after 37 minutes without an answer. The proof
now reads a copy of the netlist in which the spare flop carries the name
that synthesis of the 1.3 RTL gives ``u_chain.desc_seen``; the name only
guides the pairing, registers stay free, and the proof passed in 36 s. Given
to the module's unused flop ``spare_60_dff_1`` instead, the name leaves the
proof without an answer again (``make test-eco3-equiv``).

Mask layers
-----------

``make eco3-mask-layers`` flattens both GDS files and compares them layer
by layer. The layers that differ::

    M2 drawing       20/0          1.7749 um2      116 polygons  metal stack
    V1 drawing       21/0          0.0198 um2       61 polygons  metal stack
    V2 drawing       25/0          0.0726 um2      224 polygons  metal stack
    M3 drawing       30/0          1.5588 um2       99 polygons  metal stack
    V3 drawing       35/0          0.0086 um2       20 polygons  metal stack
    M4 drawing       40/0          1.2171 um2       14 polygons  metal stack
    V4 drawing       45/0          0.0058 um2       10 polygons  metal stack
    M5 drawing       50/0          0.0311 um2        6 polygons  metal stack
    V5 drawing       55/0          0.0015 um2        2 polygons  metal stack
    M6 drawing       60/0          0.1290 um2        1 polygons  metal stack

Nothing below M1 differs, and M1 itself does not. The new wires are all on
M2 and M3, and the M4 to M6 and V3 to V5 differences are wires that four of
the ten nets (``_046633_`` up to M6, ``_015358_``, ``_015370_`` and
``net2814``) had in release 1.2 and lost with their route on M2 and M3. A
route that kept those wires would save masks, but the router takes each
changed net whole.

Picture
-------

.. image:: eco3_layout.png
   :width: 100%

The 1.3 block, with the four used spares of module 60 in black and the ten
rewired nets in red, between the result chain (brown) and the tracker.

Not done
--------

* The route does not keep any old wire of a changed net, so the change
  touches M4 to M6 as well.
