.. ----------------------------------------------------------------------
.. interface.rst  Ports, timing and registers of the tile
.. ----------------------------------------------------------------------

==========================================
nanning-llr link-layer tile interface
==========================================

The tile ``llr_tile`` connects eight PCS links to the switch crossbar and to a
register requester. Each link is served by one partition ``llr_port``.
Everything below is seen at the ports of these two modules. The design behind
it is described in the nanning-llr link-layer tile specification.

1  Ports of llr_tile
====================

1.1  Link ports
---------------

Each port p (0 to 7) has the ports below, with the index right after the
interface prefix (``pcs3_rx_data``, ``xbi3_flit``, ``xbe3_ready``). All are
synchronous to clk.

=========================  ====  =====  =====================================
Port                       Dir   Width  Meaning
=========================  ====  =====  =====================================
pcs{p}_rx_valid            in    1      A symbol group is on pcs{p}_rx_data
pcs{p}_rx_sof              in    1      The group is group 0 of a codeword
pcs{p}_rx_data             in    160    16 symbols of 10 bits
pcs{p}_tx_ready            in    1      The PCS pulls the slot shown
pcs{p}_tx_valid            out   1      The slot shown may be pulled
                                        (section 3.3)
pcs{p}_tx_sof              out   1      The slot shown is slot 0
pcs{p}_tx_data             out   160    The slot shown
xbi{p}_valid               out   1      A provisional flit is in the beat
xbi{p}_vl                  out   2      Its VL
xbi{p}_flit                out   128    The flit
xbi{p}_cw_id               out   1      Codeword identifier (section 3.3)
xbi{p}_cw_valid            out   1      A codeword status is in the beat
xbi{p}_cw_good             out   1      1 good, 0 failed
xbi{p}_ready               in    1      The crossbar takes the beat shown
xbe{p}_valid               in    1      An egress flit is offered
xbe{p}_vl                  in    2      Its VL
xbe{p}_flit                in    128    The flit
xbe{p}_ready               out   4      Per VL, a flit of that VL may be
                                        offered
=========================  ====  =====  =====================================

1.2  Shared ports
-----------------

The tile's shared ports are listed below. No other port begins with ``pcs``,
``xb`` or ``reg_``.

=============  ====  =====  =====  ========================================
Port           Dir   Width  Clock  Meaning
=============  ====  =====  =====  ========================================
clk            in    1             Core clock
rst_n          in    1      async  Core reset, active low
rclk           in    1             Register clock
rrst_n         in    1      async  Register reset, active low
scan_en        in    1             Scan shift enable
scan_in        in    37            Scan chain inputs (section 8)
scan_out       out   37            Scan chain outputs (section 8)
xbc_ret        in    32     clk    Bit 4p+v, the crossbar frees one VL-v
                                   entry that port p's flits used
reg_req        in    1      rclk   Four-phase request
reg_write      in    1      rclk   1 write, 0 read
reg_addr       in    10     rclk   Word address
reg_wdata      in    32     rclk   Write data
reg_ack        out   1      rclk   Four-phase acknowledge
reg_rdata      out   32     rclk   Read data, valid while reg_ack is 1
=============  ====  =====  =====  ========================================

2  Ports of llr_port
====================

The partition's ports are listed below. All are synchronous to clk. Inputs are
registered at the partition edge, except ``rst_n``, which comes from a register
in the top, and every output comes straight from a register.

=============  ====  =====  ================================================
Port           Dir   Width  Meaning
=============  ====  =====  ================================================
clk            in    1      Core clock
rst_n          in    1      Synchronous reset, active low
scan_en        in    1      Scan shift enable
scan_in        in    4      Scan chain inputs
scan_out       out   4      Scan chain outputs
pcs_rx_valid   in    1      As pcs{p}_rx_valid
pcs_rx_sof     in    1      As pcs{p}_rx_sof
pcs_rx_data    in    160    As pcs{p}_rx_data
pcs_tx_ready   in    1      As pcs{p}_tx_ready
pcs_tx_valid   out   1      As pcs{p}_tx_valid
pcs_tx_sof     out   1      As pcs{p}_tx_sof
pcs_tx_data    out   160    As pcs{p}_tx_data
xbi_valid      out   1      A provisional flit is in the beat
xbi_vl         out   2      Its VL
xbi_flit       out   128    The flit
xbi_cw_id      out   1      Codeword identifier
xbi_cw_valid   out   1      A codeword status is in the beat
xbi_cw_good    out   1      1 good, 0 failed
xbi_ready      in    1      The ingress slice has room for a beat
xbe_valid      in    1      An egress flit arrives
xbe_vl         in    2      Its VL
xbe_flit       in    128    The flit
xbe_ready      out   4      Per VL, a flit of that VL may be sent
crd_req        out   20     Bits [5v+4:5v], new credits wanted on VL v
                            this cycle (0 to 16)
crd_gnt        in    20     Bits [5v+4:5v], credits granted on VL v this
                            cycle (0 to 16)
csr_req        in    1      One-cycle register request
csr_write      in    1      1 write, 0 read
csr_addr       in    5      Register address in the port
csr_wdata      in    32     Write data
csr_ack        out   1      One-cycle acknowledge
csr_rdata      out   32     Read data, valid with csr_ack, 0 for a write
=============  ====  =====  ================================================

3  Interface timing
===================

3.1  Budgets
------------

Every port except the clocks and resets is timed against its clock with the
external delays below, at the slow and fast corners.

===================================  =====  =================  ==============
Ports                                Clock  External delay     Driver, load
===================================  =====  =================  ==============
pcs*                                 clk    0 to 350 ps        BUFx4, 5 fF
xbi*, xbe*, xbc_ret                  clk    0 to 450 ps        BUFx4, 5 fF
reg_*                                rclk   0 to 2.5 ns        BUFx4, 5 fF
scan_in, scan_out                    clk    0 to 300 ps        BUFx4, 5 fF
===================================  =====  =================  ==============

Scan chain 36 is timed on rclk. The delays count from the mean clock arrival at
the tile's registers.

``scan_en`` is held at 0 in mode ``func`` and timed in mode ``shift``, with
0 to 3.0 ns of the 10 ns shift period against ``clk`` and against ``rclk``
at the tile, and 0 to 4.0 ns at the partition. It changes only between the
last shift and the capture, which runs at the shift rate, so its buffer tree
to every scan flop and clock gate has the rest of one shift period. The
partition's timing views have no arc at its ``scan_en`` pin, so the tile's
own run times it to the top's registers, and the flat timing of both levels
to every one of the 58,306 scan enable pins. The worst slack of the paths
from ``scan_en`` in the whole runs and own checks of release 1.1.1 (run
record "Layouts and whole sign-off of release 1.1.1") is listed below.

=========================================  ============  ==================
Paths from ``scan_en``, mode shift         Setup at SS   Hold at FF
=========================================  ============  ==================
Partition, from its pin (sign-off)         +4.61 ns      +7.3 ps or more
Tile top, from the tile's pin (sign-off)   +5.65 ns      +9.4 ps or more
Both levels flat, from the tile's pin      +4.62 ns      +41.8 ps
=========================================  ============  ==================

The hold figures of the two runs are each mode's worst hold, which lies on
another path.

The partition's own budgets are set from the tile's, as listed below. They are
not among the specification's limits, because the partition is only ever used
inside the tile.

===================================  ============  ==========================
Partition ports                      func          Reason
===================================  ============  ==========================
pcs_* except pcs_tx_ready            650 ps        Tile budget of 350 ps and
                                                   300 ps of top route to the
                                                   west edge for ports 6, 7
pcs_tx_ready                         500 ps        Tile budget and 150 ps for
                                                   one buffered wire
xbi_*, xbe_*, crd_*, csr_*, rst_n    600 ps        Top register and up to
                                                   600 um of spine wire
scan_in, scan_out                    450 ps        Tile budget of 300 ps and
                                                   150 ps of top route
===================================  ============  ==========================

Every partition output drives 20 fF, the top's wire up to its first buffer. In
mode ``func``, ``scan_en`` is held at 0. In mode ``shift`` every data port of
the partition, ``scan_en`` included, has 4.0 ns.

The 1.1 GHz grade (release 1.2) keeps the tile's external delays above at a
core clock period of 0.909 ns, so the chip meets the same budgets at the
tile's ports in both grades. Its partition's own budgets are derived again
in the specification, section 17.2.

3.2  PCS receive
----------------

A codeword arrives as 17 consecutive groups with ``pcs_rx_valid`` = 1. The
first has ``pcs_rx_sof`` = 1. Group c carries symbols 16c to 16c+15, symbol
16c+k in bits [10k+9:10k]. Between codewords ``pcs_rx_valid`` may be 0 for any
number of cycles. A sof must come at least I cycles after the previous one,
and ``pcs_rx_valid`` must stay 1 for all 17 groups. Otherwise the behaviour is
not specified. I is the codeword interval, max(17, ceil(272 / P)) cycles, with
P the design's ``CHIEN_POSITIONS`` (11 to 16), as listed below.

==============================  ====  ====  ====  ====  ====  ====
P                               11    12    13    14    15    16
==============================  ====  ====  ====  ====  ====  ====
Least sof spacing I (cycles)    25    23    21    20    19    17
==============================  ====  ====  ====  ====  ====  ====

A sof with ``pcs_rx_valid`` = 0 is ignored, and so are valid groups after group
16 that do not start with a sof. The decoder leaves reset
one cycle after the partition's ``rst_n`` rises, so the first sof may come in
the second cycle after it. The receive path has no backpressure.

3.3  PCS transmit
-----------------

Out of reset the port always shows a slot. Slots run from 0 to 16 and
``pcs_tx_sof`` is 1 on slot 0. The PCS pulls the slot shown by setting
``pcs_tx_ready`` = 1 while ``pcs_tx_valid`` = 1, and the next slot is shown in
the following cycle. The port keeps its sofs at least I cycles apart (section
3.2), so that a peer of the same P never receives codewords closer than it
takes them. Slot 0 is shown with ``pcs_tx_valid`` = 0 until I cycles have
passed since the last pulled sof, and ``pcs_tx_ready`` is ignored while
``pcs_tx_valid`` is 0. After a core reset slot 0 is valid at once. Every other slot is shown with ``pcs_tx_valid`` = 1. At
P = 16 the 17 slots already take 17 cycles, so ``pcs_tx_valid`` is 1 in every
cycle out of reset. The slot shown may change until it is pulled, so the PCS must take
``pcs_tx_data`` in the pull cycle only. Until the pull, the following may
change:

* In slots 0 to 15, the flit and the whole tag. An empty slot can gain a flit,
  a new flit can give way to a replayed one, and the acknowledge and credit
  fields follow the receive side.
* In slot 16, the control symbol (bits [9:0]).

The slot index, and so ``pcs_tx_sof``, changes only on a pull. Bits [159:10] of
slot 16 are always 0, and the PCS encoder fills them with parity. The pull
pattern is free. A slot is pulled in a cycle in which ``pcs_tx_ready`` and
``pcs_tx_valid`` are both 1. The replay latency figure assumes at most one
idle cycle between pulls. Below P = 16 a PCS that pulls every cycle can hold a
replayed flit on the waiting slot 0, so the worst replay latency is max(4, I -
14) cycles, 11 at P = 11, and meets the specification's limit of 5 only for P
of 15 or more.

3.4  Crossbar ingress (xbi)
---------------------------

A beat is a cycle in which ``xbi_valid`` or ``xbi_cw_valid`` is 1. It carries a
provisional flit, a codeword status, or both. All flits of a codeword come in
earlier beats than its status. A status of codeword C may share a beat with a
flit of codeword C+1, never with a flit of C. Beats keep their order from the
partition to the tile.

The codeword identifier toggles once for every codeword that has at least one
flit taken, so at most two codewords are open in the crossbar's staging buffer
and their identifiers differ. The first such codeword after a core reset has
identifier 0. In a beat with a flit (``xbi_valid`` = 1),
``xbi_cw_id`` is the flit's codeword. In a beat with a status only, the status
is for codeword ``xbi_cw_id``. In a beat with both, the status is for the other
identifier (the inverse of ``xbi_cw_id``), because a status only rides with a
flit of the next codeword that has flits. A status is sent only for a codeword
of which at least one flit was taken.

At the partition, a beat is transferred in a cycle with ``xbi_ready`` = 1.
``xbi_ready`` is a registered room signal, and the port never waits on it. A
flit whose beat is not taken is dropped, and its codeword is forced to fail. A
status is never dropped. Up to two wait in the port's status queue and are sent
in order.

At the tile, ``xbi{p}_*`` is an ordinary valid and ready interface behind a
two-entry skid buffer. A beat is shown unchanged until the cycle in which
``xbi{p}_ready`` = 1, and it is transferred in that cycle. A partition beat of
cycle t is on ``xbi{p}_*`` in t + 1 when the buffer is empty. The partition
sees ``xbi_ready`` = 0 only when two beats are held while the crossbar takes
none, during a core reset and in the first cycle after it. Flit slot s of a
codeword reaches ``xbi{p}_flit`` 42 + floor((16s + 15) / P) cycles after its
sof on ``pcs{p}_rx_data`` when the buffer is empty and the crossbar takes every
beat. Slot 0 therefore arrives after 42 cycles at P = 16 and after 43 cycles
for P from 11 to 15. The codeword's status is applied in the port
40 + ceil(272 / P) cycles after the sof (57 at P = 16, 65 at P = 11).

The crossbar must keep the staging contract below:

* It holds each port's provisional flits, by codeword identifier, in a staging
  buffer of two codewords (32 flits) outside its VL queues.
* On a good status it moves that codeword's flits, in order, into their VL
  queues. On a failed status it drops them.
* A flit of a failed codeword never occupies a VL entry. Credits cover VL
  entries only.

3.5  Crossbar egress (xbe)
--------------------------

The crossbar may set ``xbe{p}_valid`` = 1 with VL v only in a cycle in which
``xbe{p}_ready[v]`` = 1 at the tile. Such a flit is always taken, and there is
no other handshake. At most one flit per cycle is offered on a port. Flits of
one VL leave on the link in the order offered. ``xbe{p}_ready`` comes from a
register in the top, and the offered flit is registered in the top and again at
the partition edge. A flit offered at the tile in cycle t reaches the partition
in t + 1, and the partition's ``xbe_ready`` of cycle t is ``xbe{p}_ready`` one
cycle later. Every bit of ``xbe{p}_ready`` is 0 in reset, while the link is not
UP, during a replay, and until the port has received a good codeword carrying
UP in the current session. A flit that reaches the partition while the link is
not UP is dropped, and a session clear empties the egress queue, so a flit
offered in the last cycles before a session clear is not delivered. The egress
queue holds at least 8 flits, enough for the port to take a flit in 16 of every
17 cycles.

3.6  Crossbar returns (xbc_ret)
-------------------------------

Bit 4p+v of ``xbc_ret`` is 1 for one cycle for every VL-v entry that a flit of
port p freed in the crossbar. Several bits may be 1 in one cycle, up to one per
port and VL. The crossbar returns only entries that accepted flits occupied,
never one for a dropped flit. The tile registers ``xbc_ret`` at its edge. A
return for a port and VL with no credit out is ignored.

3.7  Credit request and grant
-----------------------------

Inside the tile, each partition asks the pool for credits on ``crd_req`` and
receives them on ``crd_gnt``. A request of k credits on VL v in one cycle adds
k to that port's pending demand on v. Each VL has its own arbiter of three
stages, which starts a round every cycle. In a round the top grants up to 16
credits to every port of that VL in the same cycle, while the pool covers them,
so a demand in cycle c is on ``crd_gnt`` in cycle c + 4 when the pool has room.
A shortfall is offered again three cycles later, and a demand may be split over
several rounds. Every credit requested is granted once, and the port adds each
grant to its advertised total. The port requests the credits of an accepted
codeword in cycle A + 2, at most 16 per VL per cycle.

4  Credits
==========

Each VL v has a pool of crossbar ingress entries shared by the eight ports. Its
capacity is POOL_CAP[v] (default 1024). Each port has a reserve of POOL_RESERVE
entries on each VL (default 32), and the rest, POOL_CAP[v] minus
8 x POOL_RESERVE (default 768), is shared. The credits out for port p on VL v
are those granted to p minus the entries returned for p on ``xbc_ret``. A grant
comes from the port's reserve while its reserve is not used up, and from the
shared part otherwise. A return first frees a shared entry of that port, then a
reserved one. POOL_CAP[v] must be at least 8 x POOL_RESERVE, so that every
reserve fits in the pool. Because every port keeps its own reserve on every VL,
one congested port cannot take the whole pool and stop the others. This needs
POOL_RESERVE of at least 1. With 0 the whole pool is shared.

No grant takes the credits out on a VL above POOL_CAP[v]. The rounds of a VL
are limited while its shared free count (POOL_FREE before the clamp at 0) is
below zero, and in the two cycles in which a new POOL_RESERVE takes effect. A
write of POOL_CAP or POOL_RESERVE with credits out can leave more shared
entries out than the new shared part, and so the count below zero. A limited
round grants no shared credit and grants to one port only, the first port in
round-robin order from the turn that has demand and reserve left. That port
gets the least of its demand, its reserve left and POOL_CAP[v] minus the
credits out of the cycle before, and the turn passes to the port after it. A
limited round in the cycle after a grant on the same VL grants nothing. So
reserve grants go on while the credits out are below POOL_CAP[v], and wait
while they are at or above it.

A port advertises credits to its peer as a running total per VL, modulo 256, in
the tag. The peer may send (total minus new flits sent) new flits on that VL.
At link INIT each port requests its initial window W per VL (register
INIT_WINDOW, default 128), so with the defaults eight ports take 32 reserved
and 96 shared entries each and use the whole pool. After that, a port requests
one credit for every flit forwarded in an accepted codeword, to refill the
window.

The unspent credits are kept through INIT. When a session is cleared, the
credits advertised but not used by the peer, U[v], stay granted. The new
session starts its advertised total at U[v] and requests only what W lacks
beyond U[v] and beyond the credits requested but not yet granted, so a peer
reset leaks nothing. After a core reset the pool returns to its capacity with
nothing out.

5  Register port
================

5.1  Four-phase handshake
-------------------------

The register port runs on rclk and is registered in the rclk domain. An access
is a four-phase handshake:

1. The requester sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It keeps them stable while ``reg_req`` is 1.
2. The tile performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid and stable while ``reg_ack`` is 1.
3. The requester drops ``reg_req``.
4. The tile drops ``reg_ack``. The requester may raise the next request once
   it has seen ``reg_ack`` low.

The access crosses to clk and back through two-flop synchronizers, so its
duration is not fixed. ``reg_ack`` rises about 4 to 6 rclk cycles after
``reg_req``, and falls on the second rclk edge after ``reg_req`` falls.

An access to a port register reaches the partition as a one-cycle ``csr_req``
with ``csr_write``, ``csr_addr`` and ``csr_wdata`` valid in that cycle. The
partition answers with exactly one ``csr_ack``, 1 to 4 cycles later (2 in this
design), with ``csr_rdata`` valid in that cycle. The top sends a port no new
request before the acknowledge of the last. The partition's register bus takes
a request in the first cycle after its reset.

5.2  Register map
-----------------

The tile's registers are listed below by word address. Bits not listed read 0
and ignore writes.

=====================  ==============  ====  =====  ===========  ==============
Address                Name            Type  Bits   Reset        Content
=====================  ==============  ====  =====  ===========  ==============
0x000                  ID              RO    31:0   0x4C4C5201   Tile identifier
0x001                  SCRATCH         RW    31:0   0            Free for
                                                                 software
0x004 + v              POOL_CAP[v]     RW    10:0   1024         Pool capacity
                                                                 of VL v
0x008                  POOL_RESERVE    RW    7:0    32           Reserve per
                                                                 port and VL
0x00C + v              POOL_FREE[v]    RO    10:0   768          Shared entries
                                                                 free on VL v
0x100 + 32p + r        port p, r       *     *      *            Register r of
                                                                 port p
=====================  ==============  ====  =====  ===========  ==============

The registers of each port, at address r (``csr_addr``), are listed below.

=======  ====================  ====  =====  ======  ===========================
r        Name                  Type  Bits   Reset   Content
=======  ====================  ====  =====  ======  ===========================
0x00     LINK_STATE            RO    1:0    0       0 INIT, 1 INIT_DONE, 2 UP
0x01     CW_GOOD               RO    31:0   0       Codewords accepted with no
                                                    error
0x02     CW_CORRECTED          RO    31:0   0       Codewords accepted after
                                                    correction
0x03     CW_FAILED             RO    31:0   0       Codewords failed by the
                                                    decoder or by rollback
0x04     CW_FORCED             RO    31:0   0       Codewords forced to fail
0x05     FLIT_DUPLICATE        RO    31:0   0       Duplicate flits in
                                                    accepted good codewords
0x06     ACK_DROPPED           RO    31:0   0       Out-of-window ACKs and
                                                    NAKs
0x07     NAK_SENT_CODEWORDS    RO    31:0   0       Codewords sent with a NAK
                                                    in a pulled slot 0 to 3
0x08     NAK_ACCEPTED          RO    31:0   0       NAKs that started or
                                                    restarted a replay
0x09     NAK_IGNORED           RO    31:0   0       NAKs ignored as naming a
                                                    flit not yet in its bank,
                                                    or held as repeats under
                                                    the replay hold (1.1)
0x10     INIT_WINDOW           RW    7:0    128     Initial credit window W
0x11     SCRATCH               RW    31:0   0       Free for software
0x12     REPLAY_HOLD           RW    10:0   1024    Replay hold in cycles, 0
                                                    turns the hold off (1.1)
=======  ====================  ====  =====  ======  ===========================

REPLAY_HOLD and the replay hold are from release 1.1, and address 0x12 is
unmapped in release 1.0. The hold of a VL is set by a NAK that starts a replay,
and a repeat of that NAK (one that names the ack pointer) is ignored while it
runs. Its rules and the loop that the value must cover are given in the
specification, section 7.3, and the nanning-llr tile integration notes, section
11, give the setting for a link's latency. With REPLAY_HOLD at 0 the port
follows the release 1.0 rule, in which every valid NAK that the staging
snapshot does not exclude starts or restarts a replay. From release 1.1 a held
NAK counts in NAK_IGNORED and not in NAK_ACCEPTED, so NAK_ACCEPTED counts
replay starts. When the value covers the link's loop, a lost codeword counts
once in it on each NAKed VL that has unacknowledged flits from the named
number. The NAK of an idle VL names its next sequence number, which the staging
snapshot excludes, so it counts in NAK_IGNORED in every codeword that repeats
it. The two counters together count every valid NAK applied from a good
codeword. Every value of REPLAY_HOLD keeps data and order.

Every received codeword counts in exactly one of CW_GOOD, CW_CORRECTED,
CW_FAILED and CW_FORCED, in every link state. A forced failure counts in
CW_FORCED even when the codeword also failed otherwise. The counters are 32
bits wide and wrap. An access to an unmapped address completes, a read returns
0 and a write is ignored. A write to a read-only register is ignored. POOL_FREE
reads POOL_CAP[v] minus 8 x POOL_RESERVE minus the shared entries out, and 0
when that is negative. It reads 768 with the default values from the third
cycle after a core reset. It follows a grant one cycle later and a return two
cycles later. A return that arrives while a demand of the same port and VL
is in the arbiter can leave it up to three entries low for one cycle. After a
change of POOL_RESERVE takes effect it is counted again from the shared
entries out, in two cycles in which the rounds are limited (section 4). The
addresses 0x002, 0x003, 0x009 to 0x00B, 0x010 to 0x0FF and 0x200 to 0x3FF are
unmapped.

INIT_WINDOW is 8 bits wide, because credit totals are carried modulo 256 and
the credits out on a VL must stay below 256. POOL_CAP and POOL_RESERVE are
meant to be written after a core reset and before any link is UP. A write takes
effect in the pool two cycles after it is performed. Credits already out stay
out and count against the new sizes.

6  Where requests meet
======================

The outcome of every case in which two requests meet on one address or resource
is listed below.

======================================  ======================================
Case                                    Outcome
======================================  ======================================
Register write and hardware update of   The write wins. The counters are
one register in one cycle               read-only, so no count is lost to a
                                        write.
Register read and counter update in     The order is free. The read returns
one cycle                               the value before or after the update,
                                        and the update is kept.
Write to INIT_WINDOW and a session      The order is free. The next session
clear in one cycle                      clear uses the new value.
Write to POOL_CAP or POOL_RESERVE       Credits out stay out. A port's
with credits out                        shared entries are its credits out
                                        above the new POOL_RESERVE. Shared
                                        grants stop while the shared part is
                                        exhausted. While the shared entries
                                        out exceed it, reserve grants go to
                                        one port at a time and never take the
                                        credits out above POOL_CAP, so while
                                        the credits out are at POOL_CAP or
                                        above, reserve grants wait too
                                        (section 4).
Grants to several ports on one VL in    Reserve parts are always granted,
one cycle                               except in a limited round (section
                                        4). The shared parts are granted in
                                        round-robin order while the pool
                                        covers them. The first port that goes
                                        short comes first in the next round,
                                        or the port after it if it got part.
Grant and return for one port and VL    Both count in that cycle.
in one cycle
A status and a flit in one beat         The flit is codeword C+1's and
                                        carries its identifier. The status is
                                        for C, the other identifier. The
                                        crossbar applies the status to C and
                                        stages the flit under C+1.
A flit beat not taken at the            The flit is dropped, its codeword is
partition                               forced to fail, forwards no further
                                        flit and counts once in CW_FORCED. A
                                        status follows if an earlier flit of
                                        that codeword was taken.
Status queue full when a codeword       The codeword forwards no flit, is
would forward its first flit            forced to fail and counts. No status
                                        is sent for it.
A NAK during a replay of the same VL    The replay restarts from the new
while no replay hold runs               NAK's number and counts in
                                        NAK_ACCEPTED, unless the staging
                                        snapshot excludes the NAK. From
                                        release 1.1 the NAK sets the hold
                                        unless REPLAY_HOLD is 0.
A valid NAK for another number than     The replay restarts from the NAK's
the ack pointer while the VL's replay   number, or starts if the last one has
hold runs, not excluded by the staging  ended, and counts in NAK_ACCEPTED.
snapshot (release 1.1)                  The hold is set again with its timer
                                        cleared, unless the codeword's last
                                        ACK of the VL moves the pointer past
                                        the NAK's number (or to any other
                                        number), which leaves no hold.
A NAK naming the ack pointer while      Ignored and counted in NAK_IGNORED,
the VL's replay hold runs (release      during the replay or after it. Its
1.1)                                    staging read keeps the waiting staged
                                        flit.
A valid NAK for another number while    Ignored and counted in NAK_IGNORED.
the VL's replay hold runs, excluded by  The NAK moves the ack pointer to its
the staging snapshot (release 1.1)      number, which ends the hold.
A NAK outside the window while the      Dropped and counted in ACK_DROPPED.
VL's replay hold runs (release 1.1)     The NAK itself changes neither the
                                        pointer nor the hold. The hold ends
                                        only if the NAK's staging read drops
                                        the waiting staged first flit of the
                                        replay, and the next repeat of the
                                        NAK that started the replay then
                                        starts it again.
NAK(v, n) and ACK(v, n) in one          The replay of n starts and counts in
codeword, with no replay hold at        NAK_ACCEPTED. The ACK moves the
pointer n                               pointer to n + 1, so no hold remains.
NAK(v, n) and ACK(v, n) in one          No replay. The NAK is held and counts
codeword while a replay hold runs at    in NAK_IGNORED, and the ACK moves the
pointer n (release 1.1)                 pointer to n + 1, which ends the
                                        hold.
A NAK during a replay of another VL     The new VL's first flit takes the
                                        next flit slot. The rest of it follows
                                        the replay in progress. Rests pending
                                        on several VLs are sent one whole
                                        rest at a time, lowest VL first.
NAKs for several VLs in one codeword    First flits in VL order 0 to 3, one
                                        slot each, then the rest of each VL in
                                        turn.
NAK naming an unsent flit               Ignored and counted in NAK_IGNORED.
                                        This covers every number not older
                                        than the lowest one of its VL not yet
                                        written into its bank at the staging
                                        read.
Staging read while a staged flit of     The read loads. A flit of another
that VL still waits to be sent          number that was waiting is dropped.
The staged first flit of a replay       The hold ends in the cycle of the
under a replay hold dropped before      drop, also when the PCS pulls the
its pull (release 1.1)                  flit in one of the two cycles in
                                        which it can still be sent
                                        (specification, section 7.4). The
                                        next repeat of NAK(v, n) starts the
                                        replay again, counts in NAK_ACCEPTED
                                        and sets the hold again.
Write to REPLAY_HOLD while a replay     The timer is compared with the value
hold runs (release 1.1)                 in force. A value at or below the
                                        timer ends the hold, a higher one
                                        lengthens it, and 0 ends every hold.
Session clear or core reset while a     The hold and its timer clear, so the
replay hold runs (release 1.1)          new session's first NAK of flit 0
                                        starts a replay.
A replay read (staged or during a       A staged read goes first, then the
replay) and a new-flit write on one     write buffer drains, then a new flit
bank                                    is written, then a replay read is
                                        served. A new flit that finds its
                                        bank taken waits in the one-flit
                                        buffer.
                                        Every read returns the flit last
                                        written at its address.
Replayed and new flits for one slot     The replayed flit is sent. New
                                        transmission pauses until every
                                        replay has ended.
A pull and a change of the slot shown   The PCS receives the slot as shown in
in one cycle                            the pull cycle.
A pull in the cycle of a session clear  The slot pulled counts for neither
                                        session. From the next cycle no slot
                                        carries a flit of the old session.
Core reset during a register access     The access waits and completes once,
                                        at least 6 clk cycles after the
                                        reset. One whose acknowledge the
                                        reset cut is either performed again
                                        (a read then returns the value after
                                        the reset) or completes with the data
                                        read before it. A write whose
                                        acknowledge the reset cut may leave
                                        the register at its reset value.
Register reset during a register        ``reg_ack`` is 0 from the third rclk
access                                  edge of ``rrst_n`` low. The access
                                        may or may not have been performed,
                                        never with another command.
Core reset during a received codeword   The codeword is lost. The port waits
                                        for the next sof.
Core reset during a sent codeword       The codeword is cut. After the reset
                                        the port starts again at slot 0, and
                                        the PCS discards the partial
                                        codeword.
Core reset with flits in the slices     The slices empty. The crossbar, reset
or the crossbar                         from the same input, empties too.
======================================  ======================================

7  Resets
=========

The two reset inputs are asynchronous and active low. The minimum low times are
listed below. Their derivation is in the nanning-llr link-layer tile
specification, section 2.3.

=======  ======================  ===========================================
Input    Minimum low time        Released inside the tile
=======  ======================  ===========================================
rst_n    8 clk cycles (8 ns)     4 or 5 clk cycles after the input rises
                                 in the top, one cycle later in the
                                 partitions' decoder and link layer
rrst_n   4 rclk cycles (20 ns)   2 or 3 rclk cycles after the input rises
=======  ======================  ===========================================

While the core is in reset, ``pcs*_tx_valid``, ``xbi*_valid``,
``xbi*_cw_valid`` and ``xbe*_ready`` are 0, and ``pcs*_rx_*``,
``pcs*_tx_ready``, ``xbi*_ready``, ``xbe*_valid`` and ``xbc_ret`` are ignored.
No access completes on the register port. ``xbi*_vl``, ``xbi*_cw_id`` and
``xbi*_cw_good`` are 0 during a core reset and stay 0 until the first beat
after it. After the reset, every port is in link state INIT, the pool is at its
capacity and the registers hold their reset values. Each port then ignores
every received codeword for 1024 cycles (the reset hold), though it decodes and
counts them, so a link takes more than 1024 cycles to come UP. The core takes a
register request from 6 cycles after its reset. The register front end is not
reset by ``rst_n``.

While the register front end is in reset, ``reg_ack`` is 0 from the third rclk
edge with ``rrst_n`` low, and ``reg_req`` is ignored even when the requester
holds it high through the reset. A transfer started before the reset is not
acknowledged during it. The core side is not reset by ``rrst_n``. After the
reset, the front end takes a request once it has seen the core's acknowledge
low, two or three rclk cycles later, so a request raised in the first cycle
after the reset completes normally.

8  Test ports
=============

Scan runs in mode ``shift`` with ``scan_en`` = 1 and both clocks at 10 ns. In
mode ``func``, ``scan_en`` must be 0. Every flop is on a chain, and each chain
holds flops of one clock. The tile's chains are listed below.

==============  ==========================================================
scan_in bit     Chain
==============  ==========================================================
4p + c          Partition p, chain c (c = 0 to 3), clk
32 to 35        Top, clk
36              Top, rclk
==============  ==========================================================

``scan_out`` has the same order. The partition's ``scan_in[3:0]`` and
``scan_out[3:0]`` are its four chains. In the RTL the chains do not exist yet,
so the partition's ``scan_out`` and the top's own bits are tied to 0, and the
chains are stitched in the layout. Clock gates pass the clock while ``scan_en``
is 1.
