r10: fewer layout additions
===========================

Release 1.0's layout added 13,789 cells to its synthesized netlist, 10,845 of
them repair buffers and inverters and 2,247 hold buffers. Two causes were
found and fixed in the flow (commits ae1cdea and 4eaddd9), and the outline
rule now takes the north row into account (becb7d6). Each change was judged
on the release 1.0 RTL first, against r06's build, and then on the shared
RTL.

Causes
------

*Global placement.* The timing-driven passes of global placement repair the
netlist to weight the nets, and the placer kept those buffers. The first pass
alone added 673 um2 (about 9,800 buffers) at a rough intermediate placement,
70% of them on data nets of 17 to 64 loads, and placement could not remove
them later. Of the 7,034 still there after placement, 484 were on paths with
less than 50 ps of slack and about 4,100 had 100 ps or more. Global placement
now keeps none of them (``-keep_resize_below_overflow 0``), and placement
repairs on the final positions. Keeping only the later pass (0.2) still added
690 um2. The saving held on two more placement seeds (77,962 and 77,202 cells
against 81,216 and 80,420).

*Scan links.* Stitched by place alone, a link often joins flops on two leaves
of the clock tree, whose clocks share little path, so the derates give back
little common path and hold repair pads the link. On the tree-stage database
all 388 links with under 5 ps of hold slack joined two leaves, and no link
within one leaf was below 6.8 ps. The clock-tree stage now orders each chain
again behind the tree, before any repair: leaf by leaf, with the leaves in an
order that keeps the wire short and lets links between leaves go from the
later clock to the earlier one (``flow/scan_order.py``). Chain membership and
each chain's first and last flop stay, so the scan ports and the
synchronizer rule are untouched. Links between leaves fell from 2,325 to 353
and the scan wire from 15,363 to 14,849 um.

The fan-outs that only the RTL can cut were read too. The largest are the
palette input register (50 loads a bit on average), the history colors, the
palette colors and the candidates, each read by several units, and the line
store's 480-bit read select.

On the release 1.0 RTL
----------------------

===================================== =============== =============== ===============
figure                                r06             scan order only both changes
===================================== =============== =============== ===============
buffers kept from global placement    7,016           7,016           0
repair buffers at placement           11,025          11,025          7,374
hold buffers, all / on scan links     2,247 / 1,313   1,044 / 100     792 / 100
hold buffers at SRAM inputs           865             874             571
placed cells, routed                  81,806          80,730          78,131
cell area, routed (um2)               10,784.6        10,747.6        10,685.2
setup SS / hold FF, flow's report     +6.3 / +9.0     +18.0 / +7.3    +19.8 / +9.2
===================================== =============== =============== ===============

The sign-off's slack check (``--only slack,electrical``) on the last column
gave +29.1 ps setup and +8.9 ps hold, both passing. The SLVT share rose from
19.9% to 25.6% (limit 32%), because placement now repairs with faster cells
where global placement used to buffer.

On the shared RTL
-----------------

The flow with all three changes on the release 1.1 RTL (commit 4eaddd9),
against the same RTL on release 1.0's flow (r09):

===================================== =============== ===============
figure                                1.0 flow        1.1 flow
===================================== =============== ===============
placed cells at placement             n/a             61,988
placed cells, routed                  68,400          63,735
cell area, routed (um2)               8,989.6         8,689.2
setup SS / hold FF, flow's report     +25.6 / +8.3    +17.1 / +8.2
SLVT share                            25.8%           22.2%
router markers                        0               0
===================================== =============== ===============

The outline is unchanged by the row rule at this size: the derived core is
457.5 um wide against a row of 439.8 um. A trial at 5,000 um2 of cells (a
copy of the floorplan script, not kept) showed the row taking over, with a
core of 439.78 x 88.02 um at 50.0% starting utilization, where the release
1.0 script stopped because the row was 5.83 um wider than the core.

Not run here: the whole sign-off of these layouts, DRC and LVS. The setup
margin moves by up to 20 ps between placement seeds, so it is judged by the
sign-off run of the release.
