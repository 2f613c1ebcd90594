030 Release 2.0's layout timed at 640 ps
=========================================

Release 2.0's routed layout (``build/respin/final.def`` with its extracted ``final.spef``) was timed
with the updated kit at a core period of 640 ps, with the port budgets as shares of the period, to
find which path classes the faster grade of the design plan (section "Release 3.0: a faster speed
grade") has to mend. Nothing in the layout was changed. Every figure below comes from one of these
two commands, each of which runs four sessions of the router (func and shift, each at SS and at FF,
one corner per session, 4 threads on cores 8 to 11) and then the summary::

   make path-record FLOW_CPUS=8-11 PATH_RECORD_DEF=build/respin/final.def \
     PATH_RECORD_SPEF=build/respin/final.spef PATH_RECORD_PERIOD=640 PATH_RECORD_OUT=build/path-record/respin-640
   make path-record FLOW_CPUS=8-11 PATH_RECORD_DEF=build/respin/final.def \
     PATH_RECORD_SPEF=build/respin/final.spef PATH_RECORD_OUT=build/path-record/respin-711

The tables are taken from ``summary.txt`` in each folder, and the per-endpoint figures from the
``*_endpoints.txt`` files beside it. Each run of the target took about 20 seconds.

Cross-check at 711 ps
---------------------

=======================  ==================  ==================================================
figure                   release 2.0 record  this record at 711 ps
=======================  ==================  ==================================================
func setup at SS         +9.524 ps           +9.94 ps, ``desc_ready`` to ``u_order.u_out_gate.u_icg/ENA``
func hold at FF          +14.897 ps          +14.44 ps, ``xi_data[67]`` to ``u_lookup.xi_ready``
shift setup at SS        +180.8 ps           +163.46 ps, ``rst_n`` to ``u_session.e_size_q[36]`` (maximum delay)
=======================  ==================  ==================================================

The func figures are within half a picosecond of the record, on the same endpoints. Both worst
paths start at an input port, and the two differences are of opposite sign, +0.42 ps in setup and
-0.46 ps in hold. This fits an input delay referred to a clock pin whose latency is about 0.4 ps
earlier than the one the sign-off picks, since the clock-arrival procedure that the constraints source takes a different branch in
the router's Tcl. We have not confirmed this. The shift setup figure does not match. Our worst shift
path is the 711 ps maximum delay from ``rst_n``, and we have not found which path gives +180.8 ps.
The shift figures below are therefore less certain than the func ones.

Results at 640 ps
-----------------

========================  =========  ========  ========  ===========  ===========
mode, check, corner       endpoints  worst ps  under +7  negative     TNS ps
========================  =========  ========  ========  ===========  ===========
func setup at SS          38,681     -59.71    1,370     1,009        -21,463.9
func hold at SS           38,673     +34.38    0         0            0
func hold at FF           38,673     +14.44    0         0            0
shift setup at SS         38,679     +92.46    0         0            0
shift hold at SS          38,673     +34.38    0         0            0
shift hold at FF          38,673     +14.44    0         0            0
========================  =========  ========  ========  ===========  ===========

Hold is the same as at 711 ps, because no hold check depends on the period and the minimum port
delays stay 0. Shift setup keeps +92.46 ps on the same ``rst_n`` path, now bounded to 640 ps. All of
the work is in func setup at SS:

============  ==========  ==========
slack, ps     at 711 ps   at 640 ps
============  ==========  ==========
< -50         0           16
-50 .. -25    0           392
-25 .. 0      0           601
0 .. 7        0           361
7 .. 25       56          933
25 .. 50      482         984
>= 50         38,143      35,394
============  ==========  ==========

By unit of the endpoint, func setup at SS, 640 ps:

============  =========  ========  ========  ========
unit          endpoints  under +7  negative  worst ps
============  =========  ========  ========  ========
u_session     26,199     990       719       -59.71
u_lookup      4,344      197       163       -53.30
u_paydelay    2,958      22        18        -47.75
u_regs        1,200      23        16        -42.01
u_crc         708        131       89        -39.08
u_order       739        5         3         -26.06
u_parse       1,637      2         1         -4.63
ports         822        0         0         +15.05
============  =========  ========  ========  ========

The reset synchronizers and the spare flops keep more than 340 ps.

By class
--------

A class is decided by both ends of each endpoint's worst path, in the order of the table: every scan
input first, then the S1 registers of the session table (``match_q``, ``continue_q``, ``alloc_q``,
``frame_matched_q``, ``frame_extends_q``, ``break_install_q``, ``break_sequence_q``,
``frame_session_q``), then paths from them into the table (S2), clock-gate enables, macro outputs,
macro inputs, ports, and the register-to-register rest. Func mode, 640 ps:

========================  =========  ===============  ===============  =========  =========
class                     endpoints  setup under +7   setup worst ps   hold SS    hold FF
========================  =========  ===============  ===============  =========  =========
scan chain links          18,070     0                +78.86           +34.38     +15.25
session loop S1           149        64 (57 < 0)      -36.67           +67.23     +29.93
session loop S2           596        27 (21 < 0)      -45.66           +57.31     +29.37
into clock-gate enables   94         20 (18 < 0)      -40.88           +180.06    +83.63
macro outputs             1,295      0                +274.87          +138.84    +157.05
macro inputs              1,632      6 (5 < 0)        -26.83           +74.54     +19.02
input port to register    766        26 (9 < 0)       -17.21           +34.72     +14.44
register to output port   822        0                +15.05           +79.54     +31.83
inside u_session          11,824     888 (632 < 0)    -59.71           +66.94     +28.25
inside u_lookup           618        166 (148 < 0)    -53.30           +51.56     +25.08
inside u_paydelay         320        17 (13 < 0)      -47.75           +46.08     +18.56
inside u_regs             504        23 (16 < 0)      -42.01           +78.43     +30.08
inside u_crc              28         5 (3 < 0)        -11.03           +132.67    +57.00
inside u_parse            221        2 (1 < 0)        -4.63            +63.78     +21.21
inside u_order            252        0                +48.45           +79.42     +28.93
between units             1,484      126 (86 < 0)     -39.08           +58.57     +22.47
========================  =========  ===============  ===============  =========  =========

The endpoint counts are those of setup (hold counts differ by a few where another start becomes the
worst). Shift setup at SS has no class under +92 ps.

Release 2.0's worst path, ``desc_ready`` into the enable of the descriptor output register's clock
gate, comes out at -26.06 ps. The plan's estimate was about -26.5 ps, from +9.5 ps less 71 ps of
period plus the 35 ps by which the descriptor budget shrinks (355 to 320 ps). Our figure is 0.44 ps
better because it starts from +9.94 ps. It is no longer the worst path. At 640 ps the worst is in
the frame-end stage of the session table.

One thing is common to every register pair in the table. The launching clock pin arrives at 316 to
322 ps and the capturing one at 270 to 275 ps, because the 5% derate acts on an insertion delay of
about 300 ps and the common part credited back is only 6 to 38 ps. Every path therefore pays about
40 ps for the depth of the tree. A shallower tree helps every class, by roughly 5 ps for each 50 ps
of insertion delay removed.

Worst paths and levers
----------------------

Stage delays are at SS from the 640 ps summary (cell delay, then the wire to the next pin). The gains
are estimates read from the stages; none has been tried.

**Frame-end stage, inside u_session, -59.71 ps.** From ``end_held_q`` (SDFHx4, L) through
``end_now``'s select, the payload and size sums, to ``e_close_q[18]``, 21 stages of 10 to 77 ps
(``OA332x1_R`` 76.6 ps, ``AO331x1_L`` 41.7 ps). The same start reaches the 48 ``bytes`` and
``offset`` adders (368 endpoints, down to -51.30 ps) and ``e_size_q``. This is the largest group, 632
negative endpoints. Vt swaps of the R and L cells are worth about 15 ps. The lever is RTL: form the
sums for both candidates of ``end_now`` (the held slot and the incoming record) and let
``end_held_q`` select the results, which takes its fan-out and one mux level out of the adders, about
60 to 80 ps. The E cycle itself must not move, because the descriptor order depends on it.

**Session loop S1, -36.67 ps.** From ``u_lookup.key6[14]`` through an ``INVx3`` that drives 13
loads (48.0 ps), the key compare (``XNOR2x2_L`` 53.1 ps, ``AO221x1_L`` 38.4 ps) and four levels of
OR5 (49.9, 76.3, 88.2 and 60.3 ps, with 6.6 and 10.4 ps of wire) into ``continue_q[1]``. 34 of the 57
negative endpoints start at ``key6`` and 12 at ``seq_cnt6``. Swapping the two L cells to SLVT and
splitting the key's fan-out gives about 25 ps, which is short of the 44 ps needed. The lever is RTL:
compare the key and link a cycle earlier, because the key is registered in the lookup before cycle
6, with a bypass for the one entry that S2 writes in that cycle. This takes the key's compare stages
(about 140 ps) out of S1. The sequence and offset compares stay in S1, and we have not timed them
alone.

**Session loop S2, -45.66 ps.** From ``continue_q[46]`` (SDFHx1, L, 103.8 ps into 8.1 fF) through a
``BUFx4`` with 29 loads (68.4 ps), the ``base_bytes`` select and the byte-count adder (four
``MAJx2``, an ``FAx1`` and an ``XOR2x2``, 184 ps) into ``bytes[21]``. Sizing the flop to x3 and
splitting the buffer's load gives about 40 ps, since SLVT flops are banned. RTL gives more: compute
``bytes + payload`` and ``payload`` separately and let ``continue_q`` pick the result, a carry-select
that takes the select off the carry chain, about 100 ps. Useful skew does not help, because S1 and
S2 form one loop over two cycles.

**Into clock-gate enables, -40.88 ps.** ``u_session.u_record_gate`` from ``e_close_q[35]``, 15 small
AND and OR stages (the OR of ``e_close_q`` and the ``acting`` terms) into ``record_load``. The gate's
clock pin arrives at 165.6 ps, 153 ps before the launching register, and the enable needs 54.9 ps of
setup. Splitting the gate into clones placed at the leaves of its 127 registers shortens the gated
tree behind each clone and moves its clock pin later by about 50 ps (placement and useful skew). The
eight ``u_identity_gate`` enables from ``end_held_q`` follow from the frame-end fix. ``desc_ready``
to ``u_out_gate`` (-26.06 ps) passes through ``hold15213``, a BUFx4 hold buffer of 41.2 ps at SS and
15.7 ps at FF. The tightest hold endpoint behind it at FF is ``skid_valid_q`` at +34.54 ps, so the
buffer can go. That gains about 40 ps, to about +15 ps, and also helps ``out_valid_q`` (-17.21 ps)
and ``skid_valid_q`` (-3.15 ps). An enable that does not wait on ``desc_ready``, as the plan
proposes, remains the lasting fix (RTL).

**Macro inputs, -26.83 ps.** ``u_paydelay.ring_write[1]`` to the read address of payload slice 1
passes three BUFx2 hold buffers (92.7 ps together) and a ``BUFx4_R`` that drives 37.4 fF with a
157.6 ps slew (132.5 ps plus 17.9 ps of wire). The pin keeps +89.86 ps of hold at FF, so the hold
buffers belong on another branch of the net. Moving them there and splitting the buffer's load gives
60 ps or more (sizing). We have not checked which branch needs them.

**Macro outputs, +274.87 ps.** Every macro read goes straight into a register (clock to output
239.8 ps with the 10% derate), so no lever is needed.

**Input ports, -17.21 ps.** Besides ``desc_ready``, six ``xi_data`` bits to ``u_lookup.word``
(-16.03 ps at bit 103) pass four hold cells (179 ps at 711 ps), with +42.17 ps of hold left at FF.
Trimming one of the cells gains about 40 ps (sizing).

**Inside u_lookup, -53.30 ps.** From ``offset6`` (SDFHx4, L) to ``lane0_base7``, the placement
address arithmetic, 25 mostly SLVT stages of 10 to 55 ps. ``key4`` to ``buffer6``, ``resume6`` and
``remaining6`` are the way compare and 4:1 state select (66 endpoints). Vt swaps have little left.
The lever is RTL: move the resume-offset difference into cycle 5, where the state word is selected,
worth about 60 ps.

**Inside u_paydelay, -47.75 ps; inside u_regs, -42.01 ps; between units, -39.08 ps.** ``pay_tuser``
to ``pay_tuser`` and ``lane_stage`` to ``keep_stage`` are long AND/OR chains of x1 SLVT gates, 19
stages. A balanced tree (RTL, or restructuring in synthesis at 640 ps) saves about 60 ps. The
counters in ``u_regs`` carry through OR4 and AND3 chains, 15 stages, and a carry lookahead saves
about 50 ps (RTL). ``u_parse.rx_data`` and ``rx_keep`` to ``u_crc.partial`` (86 endpoints) pass
three ``FAx1`` in series (120.7, 103.4 and 93.5 ps) in the CRC's XOR tree. Sizing the full adders
up gains about 30 ps, and rebuilding that part of the tree from XOR2x2 cells (RTL or synthesis)
gains more.

Not checked
-----------

- No lever above has been tried, and each gain is an estimate from stage delays.
- The shift setup figure of the release 2.0 record (+180.8 ps) is not reproduced.
- Power, area and the SLVT share at 640 ps were not measured.

The summary fails on any input that it cannot read. With the endpoint file of func at SS cut to
its first 20,000 lines in a copy of the 640 ps folder, ``python3 checks/path_record.py FOLDER
--period 640`` printed ``FAIL path record: ...func_SS_endpoints.txt: the setup endpoints do not
end, so the file is cut short`` and exited 1. A slack line that we altered in the path file failed
on its line number. The 640 ps files read with ``--period 711`` failed on the clock period.
``make path-record`` with a DEF that does not exist stopped before the router with ``FAIL path
record: PATH_RECORD_DEF 'build/respin/missing.def' is no file``.
