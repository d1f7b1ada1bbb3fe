Run 27: partly extracted script nets, and the clock rule in global routing
==========================================================================

Run 14 routed the taps-and-trunks mod_clk tree of commit 3af4754, and sign-off then gave 87
of the tree's own nets no or partial parasitics. This run traced that fault on a small case,
and tested the tree builder's non-default rules in global routing, which earlier stopped with
GRT-0183. Both cases ran with 4 threads on run 26's databases before its ECO (variant p0).

Nets named as instances
-----------------------

clock_trunk.tcl of 3af4754 gives each net the name of an instance. A tap net carries its tap
buffer's name (mod_clk_tap_ungated_0 drives mod_clk_tap_ungated_0), and a trunk with
repeaters crosses the names over, so that net mod_clk_trunk_ungated_0 is driven by cell
mod_clk_trunk_ungated_0_1. Variant h3a rebuilt that pattern on p0's routed database (tap,
trunk driver and one repeater, with odb calls exactly as in that script), together with the
same cells under net names of their own, an insert_buffer delay stage as cts_post.tcl
inserts it, and an eco_buffer load net and an eco_clone copy as flow/eco.tcl builds them. The
touched nets were routed incrementally as the ECO routes them (no violations), and
``signoff run --only parasitics`` then judged the database:

.. code-block:: text

   fail ss_100C_1v60: 2 of 95904 loaded nets have no or partial parasitics (unrouted or open?): mod_clk_tap_ungated_0, mod_clk_trunk_ungated_0
   fail tt_025C_1v80: 1 of 95904 loaded nets have no or partial parasitics (unrouted or open?): mod_clk_tap_ungated_0

The database holds a whole wire on mod_clk_tap_ungated_0: 55 ROUTED paths and 31 vias, with
a path point on each of its 14 pins, like its twin mod_clk_tapc_net_1, which passes. The SPEF
that OpenRCX writes for it is whole too, with 14 pins under ``*CONN`` and 24 resistors that
join them in one network. Every one of those resistors has an inner node of the net, such as
``*96122:10``, and the name map holds that name twice, once for the net and once for the cell:

.. code-block:: text

   *96122 mod_clk_tap_ungated_0
   *567311 mod_clk_tap_ungated_0
   *RES
   1 *567311:X *96122:10 26.0188
   2 *96122:10 *96122:12 4.5

The timer (OpenSTA's read_spef, in sign-off's timing sessions and in the ECO alike) looks up
the name before the colon as an instance first. It finds the buffer, looks for a pin called
10 on it, and drops every resistor and capacitor that names the node:

.. code-block:: text

   [WARNING STA-1652] .../ss_100C_1v60.spef line 1043203, pin mod_clk_trunk_ungated_0:14 not found.
   [WARNING STA-1652] .../ss_100C_1v60.spef line 1636106, pin mod_clk_tap_ungated_0:123 not found.

Sign-off reads the file twice in each session, and at ss_100C_1v60 each reading gave 127 such
warnings (110 on the tap net, 17 on the trunk net), so all 24 of the tap net's resistors and
the coupling to its inner nodes were lost. A net whose resistors join pins alone reads whole
despite the shared name. That is why mod_clk_trunk_ungated_0_1 passed, and why the trunk net
missed at ss but not at tt or ff, where its extraction is one resistor from pin to pin. The
sign-off command's only change to the SPEF, the divider set to ``|`` for flat names with a
slash, plays no part, because OpenROAD's read_spef on the unchanged file gave the same 127
warnings on the same two nets. Run 14's 87 nets and 65 drivers fit this cause, but its
database was not kept, so they were not matched net by net.

.. list-table::
   :header-rows: 1

   * - nets in h3a, built by
     - net named as an instance
     - STA-1652 at ss
     - parasitics check
   * - clock_trunk.tcl of 3af4754 (tap, trunk, repeater stage)
     - 3 of 3
     - 127 a reading
     - 2 fail at ss, 1 at tt and ff
   * - the same cells, nets named apart
     - 0 of 3
     - 0
     - pass
   * - insert_buffer (mod_clk_delay, mod_clk_delay_net)
     - no
     - 0
     - pass
   * - eco_buffer and eco_clone
     - no
     - 0
     - pass

Run 26's final database and variant f6 hold no net that shares a name with an instance (96,168
and 96,263 nets), their sign-off SPEFs join every pin of the 35 eco_buffer nets, the 14
eco_clone load and own nets of f6 and about 95 insert_buffer nets, and f6 passes the parasitics
check (0 of 96,036 nets). Every way of building a net that the flow uses today is therefore
safe. Variant h3b is h3a with the three clashing nets renamed (suffix _net) on the same
wires, and it passes the parasitics check at all three corners with no STA-1652 warning. A
tree script must give its nets names that no instance carries, and it should stop on a clash.
Such a guard is not written yet. No pending row is needed, since no net of the flow's own
layouts shares a name with an instance.

The clock rule in global routing
--------------------------------

On p0's database after the tree, global routing with the flow's layer adjustments, an
incremental round around detailed placement and grt_post.tcl's antenna repair was run three
ways. With the tree builder's 65 rules left on (double spacing on met1 to met4, as before
grt_pre.tcl took them off), routing met with no overflow, and the third antenna round stopped:

.. code-block:: text

   [INFO GRT-0015] Inserted 444 diodes.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: hclk_root
   [ERROR GRT-0183] Net clknet_2_0__leaf_hclk_root_regs: heap underflow during 3D maze routing.

The failing net carries no rule of its own. It is a leaf net of the same hclk tree, routed
again in the same round as hclk_root. With the tree builder's rules taken off and a rule of
double width and double spacing (create_ndr, 0.28 um on met1 and met2, 0.6 um on met3 and
met4) put by assign_ndr on the four clock nets that cross the MAC channel (clk_cmd, clk_fir,
clk_cal and mod_clk_ungated18685, 1.1 to 1.6 mm long between y 875 and 1158 um), all five
antenna rounds ran, no rule was dropped and the four nets kept it. The same rule assigned
after the antenna repair, with those nets then routed again incrementally and the antenna
repair repeated, also ran to the end. GRT-0183 was seen only right after GRT-0273 dropped a
rule. Why a dropped rule breaks the maze router's heap was not traced, since the router's
source is not installed.

.. list-table::
   :header-rows: 1

   * - rules on clock nets
     - rule dropped
     - GRT-0183
     - antenna rounds
     - nets left with a rule
   * - the tree builder's 65, before global routing
     - hclk_root, third round
     - yes
     - stopped in round 3
     - not read
   * - 2W2S on 4 channel clock nets, before global routing
     - none
     - no
     - 5, 2 net violations left for detailed routing
     - 4
   * - 2W2S on the same 4 nets, after the antenna repair
     - none
     - no
     - 5, then 3 after the reroute, 0 left
     - 4

Not checked
-----------

Detailed routing of the ruled nets was not run, so whether the router keeps double width and
spacing on them to the end, and what it costs in DRC and time, is open. In the late
assignment, the incremental router's use of the new rule on the rerouted nets was not
confirmed. Each routing case ran once, and where the router drops a rule depends on local
congestion. The spine nets of the new tree do not exist yet, and four clock nets of the tree
builder stood in for them. Run 14's tree was not rebuilt.
