Hold buffers of the release 1.0 ECO stage
=========================================

The ECO stage of release 1.0 (flow/eco.tcl) reads the routed block, extracts
it, repairs setup to 60 ps and hold to 12 ps, legalizes the changed cells and
reroutes their nets. On the release 1.0 layout its hold repair found 4
endpoints under the margin and inserted 463 buffers. This run (hold-study)
finds where those buffers went and tests a hold repair for the release 1.1
ECO that adds about one cell per failing endpoint.

Every figure below comes from the layout tool's own extraction and timer on
the functional constraints, run in a folder of its own on a copy of release
1.0's routed DEF. A copy of the stage, run there with the Makefile's
environment and 4 threads, wrote a DEF and a netlist byte-identical to
release 1.0's (sha256 ``24de5155...`` and ``26b810c9...``). The timing after
each variant was read from its routed DEF in a new session (extraction, both
corners). Sign-off was not run on any variant.

Endpoints under the margin
--------------------------

After the setup repair, 4 endpoints were under 12 ps of hold at FF and none
at SS. All four are first-stage flops of the reduction ring, fed from their
port through the port buffer alone:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Start point
     - Clock
     - Hold at FF (ps)
     - Hold at SS (ps)
     - Setup at SS (ps)
   * - ``u_ring.stage_first[213]$_DFF_P_/D``
     - ``ring_in[213]``
     - ``core_clk``
     - +9.4
     - +22.6
     - +348.3
   * - ``u_ring.stage_first[176]$_DFF_P_/D``
     - ``ring_in[176]``
     - ``core_clk``
     - +11.7
     - +26.7
     - +342.8
   * - ``u_ring.stage_first[250]$_DFF_P_/D``
     - ``ring_in[250]``
     - ``core_clk``
     - +11.7
     - +25.9
     - +337.1
   * - ``u_ring.stage_first[270]$_DFF_P_/D``
     - ``ring_in[270]``
     - ``core_clk``
     - +11.8
     - +30.2
     - +337.4

The input delay of the ring is 0 ps (min) from the mean clock arrival, and
these flops are clocked 13 to 27 ps after it, which leaves the port and its
buffer too little time::

    Startpoint: ring_in[213] (input port clocked by core_clk)
    Endpoint: u_ring.stage_first[213]$_DFF_P_
    Corner: FF
                          102.8  102.8   clock network delay (propagated)
                            0.0  102.8 v input external delay
         1   15.9   26.1    7.5  110.3 v ring_in[213] (in)
         1    0.8    6.5   19.5  136.9 v input213/Y (BUFx2_ASAP7_75t_R)
                   6.5    0.1  137.0 v u_ring.stage_first[213]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
                          116.0  116.0   clock network delay (propagated)
                            8.0  124.0   clock uncertainty
                            3.6  127.6   library hold time
                                   9.4   slack (MET)

Note that the closure record's "+4.9 ps before the ECO" is the hold of
clean-signoff-4a, an earlier layout. On the release 1.0 routed layout the
stage starts from +9.4 ps at FF.

Where the buffers went
----------------------

Each new buffer was traced back to the first cell or port that existed
before the hold repair, and forward to the endpoints that it feeds. The 463
buffers sit on 455 driver nets, and 445 of those nets lead to a single
endpoint, so no buffer was shared out among many endpoints. Grouped by the
endpoint's hold at FF before the repair:

.. list-table::
   :header-rows: 1

   * - Hold at FF before the repair (ps)
     - Endpoints
     - Driver nets
     - Buffers
   * - under 12
     - 4
     - 4
     - 6
   * - 12 to 16
     - 13
     - 12
     - 15
   * - 16 to 20
     - 83
     - 75
     - 75
   * - 20 to 25
     - 328
     - 301
     - 304
   * - 25 to 30
     - 63
     - 63
     - 63

So 6 buffers went to the four failing endpoints and 457 to 487 endpoints
that already met the margin, some of them by 16 ps. Of the 463, 294 extend
hold buffers of the earlier stages, 95 follow a register output, 49 follow a
port buffer and 25 follow other logic. The 491 endpoints are 297 scan
inputs (SI), 141 data inputs and 53 SRAM pins. The repair also left 286 cells changed from BUFx2
to BUFx4 (216 older hold buffers, 68 port buffers and 2 scan input
buffers), of the 289 resizes that it counts. These sit on paths with 13 to
28 ps of hold at FF (median 23.2 ps) and at least 247 ps of setup at SS.
The worst hold through them rose to a median of 29.2 ps, so they padded
endpoints that met the margin as well.

A typical padded endpoint, a scan hop that met the margin by 10 ps, before
and after::

    Startpoint: u_lane[2].u_decode.buffer_q[14]$_DFFE_PP_
    Endpoint: u_config.g_counter[4].snapshot[7]$_DFFE_PP_
         3    5.8   40.0   50.3  150.6 v u_lane[2].u_decode.buffer_q[14]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
                  40.3    1.9  152.6 v u_config.g_counter[4].snapshot[7]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
                                  21.8   slack (MET)

         3    5.8   40.2   50.4  150.7 v u_lane[2].u_decode.buffer_q[14]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
         1    0.6    6.4   22.6  173.3 v hold844/Y (BUFx2_ASAP7_75t_R)
                   6.4    0.0  173.3 v u_config.g_counter[4].snapshot[7]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
                                  37.0   slack (MET)

Cause
-----

The repair, as the stage calls it, does not stop at the margin. It also
pads endpoints that it judges to meet hold too narrowly for coupling and
variation, up to a share of the cell area. Here it took those up to
28.3 ps at FF and raised them to 24.8 ps or more. The failing endpoints are
not the reason for the count: the worst hold reached +16.7 ps after 21
buffers and 4 resized cells, and the other 442 buffers came while it stayed
there. Where endpoints fail the margin, as in this stage, the log does not
mention the padding. Run with no endpoint under its margin, the repair
reports it (tools/).

None of the other causes examined holds. No driver is shared out among many
endpoints, and no endpoint fails at SS. The buffer cell is BUFx2, which adds
11 to 13 ps at FF here, and one was enough at each failing endpoint. Setup
leaves more than 300 ps on the failing paths, and the stage calls the repair
once.

The padding grows with the margin. The same repair run on the same database
at other margins, counted before legalization:

.. list-table::
   :header-rows: 1

   * - Hold margin (ps)
     - Endpoints under it
     - Buffers
     - Cells resized
     - Worst hold at FF after (ps)
   * - 0
     - 0
     - 4
     - 2
     - +11.8
   * - 5
     - 0
     - 21
     - 14
     - +16.7
   * - 12
     - 4
     - 463
     - 286
     - +16.7
   * - 20
     - 157
     - 813
     - 276
     - +20.0
   * - 12, padding switched off
     - 4
     - 1
     - 3
     - +12.7

The router's option that switches the padding off is named in tools/.

Fix for the release 1.1 ECO
---------------------------

The cause is the block-wide hold repair, which pads endpoints that meet the
margin, so the release 1.1 ECO does not call it. Its new flops take the
clock leaf and scan enable of the flop that they are stitched ahead of, so
the chain's hold paths keep their skew, and the final stage times every
register input on a net of a new cell and stops below 12 ps of hold or
60 ps of setup. On release 1.1 (runs/release_1_1.rst) no such endpoint was
under the margin (worst hold 17.5 ps), so the ECO added no hold cell: 0
cells for 0 repaired endpoints.

A first placement of the spare groups put their flops on the nearest
ungated leaf, which was not their chain neighbour's. Three chain
neighbours then read -27.2, -25.6 and -23.9 ps of hold at FF, the skew
between the two leaves. Moving the spare flops onto the neighbour's leaf
removed the misses at their cause instead of padding them.

Where a later ECO endpoint misses the margin, the repair tested here serves:
list the endpoints under the margin at either corner (``find_timing_paths
-path_delay min -slack_max 12``) and put one hold cell at the pin of each
(``insert_buffer -buffer_cell CELL -load_pins PIN -buffer_name eco_hold
-net_name eco_hold_net``), then time again, for three rounds at most. It
adds no cell to an endpoint that meets the margin and changes no existing
cell, as an ECO on a frozen layout requires. One cell added 11 to 14 ps at
FF on these paths. Two checks stop it with an error: more than 20 endpoints
under the margin before any cell is added (pointing at a moved clock tree or
a wrong extraction rather than at the ECO's own cells), and an endpoint
still under the margin after three rounds. The first stopped a trial at a
20 ps margin (157 endpoints). The second stopped a trial at a 45 ps margin,
in a version without the first check, after 17,223 cells. BUFx2 and
HB1xp67 were both tested. Switching off the repair's padding instead gives
one buffer and three resized port buffers, but it resizes start cells and
rests on an option of one tool.

Results after the whole ECO stage (legalization, reroute, detailed route),
each read again from its DEF:

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed, before the ECO
     - Stock hold repair
     - Repair with padding off
     - Hold cell at each failing pin, BUFx2
     - Hold cell at each failing pin, HB1xp67
   * - Hold buffers added
     - \-
     - 463 (and 289 resized)
     - 1 (and 3 resized)
     - 4
     - 4
   * - Buffers for each repaired endpoint
     - \-
     - 115.8
     - 0.25
     - 1
     - 1
   * - Cells added or resized by the stage
     - \-
     - 776
     - 31
     - 31
     - 31
   * - Nets rerouted
     - \-
     - 623
     - 88
     - 82
     - 82
   * - Router violations left
     - \-
     - 0
     - 0
     - 0
     - 0
   * - Worst hold at FF (ps)
     - +9.4
     - +16.1
     - +12.7
     - +12.7
     - +12.7
   * - Worst hold at SS (ps)
     - +22.6
     - +38.4
     - +31.3
     - +31.3
     - +31.3
   * - Worst setup at SS (ps), TNS
     - +41.5, 0
     - +59.6, 0
     - +59.6, 0
     - +59.7, 0
     - +59.7, 0
   * - Hold at FF of the four ring endpoints (ps)
     - +9.4 to +11.8
     - +27.8 to +34.3
     - +14.8 to +24.6
     - +20.9 to +24.9
     - +21.8 to +25.8

The 31 cells of each new variant are the setup repair's 27 resized cells
and 4 for hold (with padding off, one buffer and three port buffers
resized). The worst hold at FF after each is that of
``u_window.u_ingress[0].beat_q[2]`` (+12.7 ps), which met the margin before
and was left alone. The shift constraints gave the same worst hold at both
corners on every variant.

Not checked: sign-off, the final stage (fillers) and the views were not run
on these variants, and none of them was applied to a release. The release
1.0 layout, which the release 1.1 ECO starts from, keeps the 463 buffers.
