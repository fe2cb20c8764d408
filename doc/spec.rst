.. ----------------------------------------------------------------------
.. spec.rst  Specification of the nanning-llr link-layer tile
.. ----------------------------------------------------------------------

=========================================
nanning-llr link-layer tile specification
=========================================

1  Design
=========

The tile terminates eight links of the switch. Each link runs at 106.25 Gb/s
over two PAM4 lanes and arrives from a PCS neighbour as RS(272,257) codewords
over GF(2^10). The codewords carry 128-bit flits on four data virtual lanes (VL
0 to 3) under link-level retry, with credit flow control per VL. The tile is
built on ASAP7 and runs at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

The design has two levels, listed below.

============  ============  ====================================  ========
Level         Module        Contents                              Cells
============  ============  ====================================  ========
Partition     ``llr_port``  One link with decoder, ack unit,      42,561
                            transmit path and replay store,
                            hardened once and placed as
                            ``u_port0`` to ``u_port7``
Top           ``llr_tile``  Crossbar slices, credit pool and      26,000
                            arbiter, register port, clock and
                            reset distribution
============  ============  ====================================  ========

The cell counts are the planned sizes as corrected at the first synthesis
(section 12). Every partition holds eleven memory macros, so the tile holds 88.
The top holds none. The macros are listed below. Their views are typical only,
so sign-off derates them by 10%.

==============  =====================  =======  ============  ============
Use             Macro                  Count    Size (um)     Read access
==============  =====================  =======  ============  ============
Delay line      ``fakeregfile_64x64``  3        8.36 x 28.0   218 ps
Replay store    ``fakeram_256x64``     8        16.72 x 42.0  218 ps
==============  =====================  =======  ============  ============

The 256x128 shape (``fakeram_256x128``) is withdrawn because it failed
qualification at the slow corner. Nothing instantiates it, and the kit set-up
script removes its views from the run-time copy of the platform, so no step of
the flow can bind it. Each macro sits behind a wrapper (``llr_ram_256x64``,
``llr_rf_64x64``), and so do the clock gates (``llr_clock_gate``) and the
synchronizers (``llr_sync_2ff``, ``llr_reset_sync``).

The sizing parameter is ``CHIEN_POSITIONS`` (P), the number of codeword
positions that the Chien search covers per cycle. It is a localparam in
``rtl/llr_params.vh`` and is 16. The RTL builds every P from 11 to 16, and any
other value stops elaboration. No parameter is overridden at any instance, so a
build at another P places a copy of the parameter file with that value first on
the include path. Two figures follow from P and are used throughout:

* G = ceil(272 / P), the Chien groups per codeword. The last group is partial
  unless P is 16.
* I = max(17, G), the codeword interval in cycles. Within the range, I equals
  G.

Release 1.1 (ECO 1) adds a replay hold per VL to the transmit side, set by the
port register REPLAY_HOLD, so that a lost codeword starts one replay on each VL
that it NAKs instead of one per repeated NAK. The rules that it adds or changes
are marked as from release 1.1 in sections 6.3, 7.3, 7.4, 8, 10.2 and 15. With
REPLAY_HOLD at 0 the port follows the release 1.0 rule exactly.

2  Clocks, resets and modes
===========================

2.1  Clocks and modes
---------------------

The tile has two clocks, listed below. The SDC clock names equal the port
names.

=========  ======  ==========  ==========  ===============================
Clock      Port    ``func``    ``shift``   Logic
=========  ======  ==========  ==========  ===============================
Core       clk     1.0 ns      10 ns       ``llr_port``, most of the top
Register   rclk    5.0 ns      10 ns       Register port front end
=========  ======  ==========  ==========  ===============================

The two clocks are asynchronous to each other. Signals cross between them only
in the register port, through two-flop synchronizers. The two sign-off modes
are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and both clocks run
at 100 MHz. Every flop is a scan flop in the layout, and each chain holds flops
of one clock only, so no lockup latch is needed. Clock gates are ASAP7 ICG
cells with their test enable tied to ``scan_en``.

2.2  Reset structure
--------------------

The core reset ``rst_n`` and the register reset ``rrst_n`` are asynchronous,
active-low inputs. Each is sampled by a two-flop synchronizer of its own clock
(``llr_reset_sync``), so the reset is asserted and released synchronously. The
synchronized core reset then passes two more register stages. The second stage
has one register for each partition and one for the top's core logic, all
loaded from the first. Inside the partition every unit except the register bus
takes the reset through one more register of its own, so the decoder and the
link layer enter and leave reset one cycle after the top. Every register of the
design has a synchronous reset or none. Datapath registers without reset always
sit behind a valid bit that is reset. A clock gate passes the clock while its
domain is in reset, so gated registers are reset too.

2.3  Minimum reset lengths
--------------------------

A reset input must be held low for at least the lengths below.

=========  =====================  =========================================
Input      Minimum low time       Derived need
=========  =====================  =========================================
rst_n      8 clk cycles (8 ns)    7 cycles
rrst_n     4 rclk cycles (20 ns)  4 cycles
=========  =====================  =========================================

The need is derived from three terms. First, the reset path inside the tile is
five clk cycles long for the core (two synchronizer flops, two pipeline stages
and the register of each partition unit) and two rclk cycles for the register
front end. Second, an edge of the input that falls inside the first flop's
setup and hold window may resolve either way, which can cost one cycle at the
start of the internal reset. Third, logic outside the tile is reset from the
same input, and the tile's internal reset must overlap that logic's reset by at
least one cycle, so that both start empty together. For the core, that logic is
the crossbar ingress stage, whose queues must be empty when the credit pool
restarts at its capacity. For the register port, it is the register requester.
The worst case is outside logic that follows the input with no delay and leaves
reset as soon as the input rises. The tile's internal reset must then begin at
least one cycle before the input rises, so the need is the path length plus two
cycles. That is 7 clk cycles for ``rst_n`` and 4 rclk cycles for ``rrst_n``.
The core minimum of 8 cycles keeps one cycle of margin.

2.4  What each reset alone does
-------------------------------

A core reset alone has the following effects:

* Every partition returns to link state INIT with empty pipelines. The replay
  store's contents become unused.
* The ingress and egress slices empty, the credit pool returns to its capacity
  and the core register file returns to its reset values.
* ``pcs*_tx_valid``, ``xbi*_valid``, ``xbi*_cw_valid`` and every bit of
  ``xbe*_ready`` are 0 while the core is in reset. ``xbc_ret`` and PCS input
  are ignored.
* The register front end on rclk is not reset. A request that is pending waits
  and completes once after the core reset ends. The core takes no request for 6
  clk cycles after its reset, so that an acknowledge cut by the reset cannot
  change the read data while the front end samples it. A request whose
  acknowledge the reset cut either completes with the data read before the
  reset or is performed again. A repeat is harmless because no register has a
  read side effect and a repeated write leaves the value written. A write whose
  acknowledge the reset cut may leave the register at its reset value.

A register reset alone has the following effects:

* The rclk front end returns to idle with ``reg_ack`` = 0.
* The core side drops its acknowledge when it sees the request low.
* The front end takes no new request until it has seen the core's acknowledge
  low through its synchronizer. That synchronizer resets to 1 (busy), so a
  stale acknowledge is never taken for a new one. A request raised in the first
  rclk cycle after the reset ends is therefore taken two or three rclk cycles
  later and completes normally.
* An access that was in progress is abandoned, and ``reg_ack`` is 0 from the
  third rclk edge with ``rrst_n`` low. The core may or may not have performed
  the access, but never with another command than the one raised with
  ``reg_req``.

3  Receive path
===============

3.1  Units
----------

The receive path decodes each codeword and forwards its flits cut-through. Its
units are listed below in data-flow order.

==================  =========================================================
Unit                Function
==================  =========================================================
Input register      Captures 16 symbols per cycle from ``pcs_rx_data``
Syndrome            15 accumulators S0 to S14, each fed by all 160 input bits
                    through constant multipliers, two final stages
Delay line          Three ``fakeregfile_64x64`` forming 192 bits by 64
                    entries, one entry written per input cycle
Key equation        Inversionless Berlekamp-Massey, one iteration per cycle,
                    14 iterations, then one more discrepancy on S14
Error evaluator     Computed on the key-equation multipliers in one cycle
Chien and Forney    P positions per cycle in G groups, three pipeline stages
Gearbox             Aligns the groups to the 16-symbol delay-line entries
Correction          XORs the error values into the delay-line read data
Ack unit            Sequence check per VL, forwarding, acceptance, ACK and
                    NAK generation, rollback
==================  =========================================================

3.2  Cycle table
----------------

Cycle 0 is the cycle in which input group 0 (``pcs_rx_sof`` = 1) is on
``pcs_rx_data``. The tile adds no register on this path, so the same numbers
hold at the tile's ``pcs{p}_rx_data``. Input group c and delay-line entry e both
hold 16 symbols, and f(e) = floor((16e + 15) / P) is the Chien group that
finishes entry e. The events of one codeword are listed below, with the cycle
of index 0 (c, g, e or s = 0) at P = 16 and at P = 11.

================================================  ================  ======  ======
Event                                             Cycle             P = 16  P = 11
================================================  ================  ======  ======
Input group c in the input register               c + 1             1       1
Syndromes S0 to S14 final and registered          20 at the latest  20      20
Key equation, 14 iterations                       21 to 34          21      21
S14 check (15th discrepancy) and error evaluator  35                35      35
Chien load                                        36                36      36
Chien and Forney, three stages, Chien group g     37 + g to 39 + g  37      37
Correction, entry e on the decoder output         40 + f(e)         40      41
Last entry (e = 16) on the decoder output         39 + G            56      64
Flit slot s on the partition's ``xbi_flit``       41 + f(s)         41      42
Flit slot s on the tile's ``xbi{p}_flit``         42 + f(s)         42      43
Status applied in the ack unit (acceptance, A)    40 + G            57      65
Status beat on the partition's ``xbi``, earliest  41 + G            58      66
================================================  ================  ======  ======

The cycles of the first entry and of A at every P in the range are listed
below. The first entry is at 40 for P = 16 and at 41 otherwise.

==============================  ====  ====  ====  ====  ====  ====
Figure                          11    12    13    14    15    16
==============================  ====  ====  ====  ====  ====  ====
Chien groups G                  25    23    21    20    19    17
Codeword interval I             25    23    21    20    19    17
Last entry, 39 + G              64    62    60    59    58    56
Acceptance A (ACCEPT_OFFSET)    65    63    61    60    59    57
==============================  ====  ====  ====  ====  ====  ====

The acceptance cycle A comes exactly 40 + G cycles after the codeword's sof
(ACCEPT_OFFSET), one cycle after the last entry, and the ack unit's pointer
registers hold their new values from A + 1. The decoder takes one codeword
every I cycles at most, so a new sof must come at least I cycles after the
previous one. ``pcs_rx_valid`` is 1 on all 17 cycles of a codeword and may be 0
for any number of cycles between codewords. A sof less than I cycles after the
previous one is a protocol error of the PCS, and the behaviour is then not
specified.

3.3  Gearbox
------------

Chien group g covers positions gP to gP + P - 1, and with P at most 16 it
finishes at most one entry, the one that holds its first position. The gearbox
(``llr_gearbox``) rotates the values of each group by gP mod 16 symbols into
entry order. The symbols of an entry that earlier groups delivered wait in one
160-bit register, and the group that reaches the entry's last symbol completes
it, so entry e is corrected in the cycle after group f(e) leaves the Forney
stage. The delay line is read one cycle earlier at the write address of
37 + f(e) - e cycles before (37 at P = 16, at most 45 at P = 11), within its 64
entries. In the last group the positions beyond symbol 271 lie in the shortened
part of the code, so their roots are masked before the root count. At P = 16
the groups are the entries and the gearbox is wiring only.

3.4  Decoder to link layer
--------------------------

Inside the partition, the decoder (``llr_decoder``) hands each corrected group
to the link layer. Its outputs are listed below. All come from registers.

==========================  =====  =====  ==================================
Port                        Dir    Width  Meaning
==========================  =====  =====  ==================================
dec_valid                   out    1      A corrected entry is on dec_data
dec_index                   out    5      Entry index 0 to 16
dec_data                    out    160    Corrected entry (provisional, may be
                                          uncorrected or partly corrected if
                                          the codeword fails)
dec_status_valid            out    1      One-cycle status of the codeword
                                          whose entry 16 was the last entry
dec_status_good             out    1      1 for no error or corrected
dec_status_corrected        out    1      1 when errors were corrected
==========================  =====  =====  ==================================

For a codeword whose sof is on ``pcs_rx_data`` in cycle 0, entry e is on
``dec_*`` in cycle 40 + f(e) (e = 0 to 16) and the status in cycle 40 + G.
Below P = 16 the entries come with gaps of one cycle between some of them.
Every codeword whose 17 input groups arrived gets its 17 entries and exactly
one status, failed ones included. Outside those cycles the outputs are 0. A
core reset drops every codeword in flight, with no entries and no status. The
link layer checks entry e's tag in cycle 40 + f(e) and registers the beat, so
flit slot s is on ``xbi_flit`` in cycle 41 + f(s).

4  Code
=======

The code is RS(272,257) over GF(2^10), with the field built on the primitive
polynomial x^10 + x^3 + 1 and alpha = 2. It has n = 272, k = 257 and 15 parity
symbols. The generator is g(x) = (x - alpha^0)(x - alpha^1) ... (x - alpha^14),
so the syndromes are S_j = r(alpha^j) for j = 0 to 14. The code corrects t = 7
symbol errors and has distance 16. It is shortened from length 1023, so only
the 272 positions of the codeword are valid error locations.

Symbols are numbered by transmission order. Symbol index i (0 to 271) is the
coefficient of x^(271-i), so the first symbol sent has the highest degree.
Input group c carries indices 16c to 16c+15, and symbol 16c+k occupies data
bits [10k+9:10k]. Indices 0 to 256 are information symbols and 257 to 271 are
parity. The groups of a codeword are used as follows.

=========  =================  ===============================================
Group      Bits               Content
=========  =================  ===============================================
0 to 15    [127:0]            Flit of slot c
0 to 15    [159:128]          Link tag of slot c (section 5)
16         [9:0]              Control symbol (information symbol 256)
16         [159:10]           Parity symbols 257 to 271
=========  =================  ===============================================

On transmit, the port puts 0 in the parity bits, and the encoder in the PCS
transmit path fills them outside the tile.

A codeword fails when any of the following holds:

* The length L of the error locator (the register length of the key equation)
  exceeds 7.
* The number of roots found among the 272 valid positions differs from L. A
  locator whose polynomial degree is below L finds fewer roots, so it fails
  here.
* The discrepancy of a 15th Berlekamp-Massey step, on S14, is not zero.

The 14 iterations use S0 to S13 only. Without the S14 check, a pattern of eight
symbol errors can yield a locator of degree 7 with seven valid roots and be
miscorrected. With it, every locator that passes generates all 15 syndromes, so
a pattern that passes is the only one of weight 7 or less with those syndromes,
and every pattern of eight errors is detected. A codeword with no error is
good, a codeword corrected is corrected (and counts as good), and any other is
failed.

5  Link format
==============

5.1  Link tag
-------------

Bits [159:128] of each flit slot form the link tag. Its fields are state rather
than events, so a later good codeword restores whatever a failed one lost. The
fields are listed below, with bit numbers within the tag.

========  ==================================================================
Bits      Field
========  ==================================================================
[11]      Slot valid (a flit is in this slot)
[10:9]    Slot VL
[8:0]     Slot sequence number
[23]      Acknowledge kind: 0 ACK, 1 NAK
[22:21]   Acknowledge VL, always the slot index modulo 4
[20:12]   Acknowledge sequence number
[31:24]   Credit total of the acknowledge VL, modulo 256
========  ==================================================================

The acknowledge field rotates over the VLs, so each VL is refreshed four times
per codeword. ACK(v, n) says that every flit of VL v up to and including n is
accepted (n is the receiver's committed expected number minus 1). After INIT
the expected number is 0, so the ACK reads ACK(v, 511). NAK(v, n) says that
flit n of VL v is missing and acknowledges up to n - 1. A NAK is carried only
in slots 0 to 3 (slot v for VL v) and is repeated in every codeword until a
good codeword commits flit n of VL v. Every other slot carries an ACK. A
receiver ignores the acknowledge VL field and takes the VL from the slot
index.

The credit total is the running count, modulo 256, of credits granted to the
peer on that VL in the current link session. Sequence numbers are nine bits,
and at most 256 flits per VL are unacknowledged, so every number within the
window is unambiguous.

5.2  Control symbol
-------------------

The control symbol of group 16 carries the sender's link state, as listed
below.

==========  =================================================================
Bits        Content
==========  =================================================================
[1:0]       Link state: 0 INIT, 1 INIT_DONE, 2 UP (3 is reserved and read
            as INIT)
[9:2]       0
==========  =================================================================

A receiver ignores bits [9:2].

5.3  Window and credit sizes
----------------------------

At line rate a codeword arrives every 25.6 ns, so one VL can receive 0.625
flits per cycle. A credit goes once around a loop before it can be used again.
The loop holds the flit's codeword up to acceptance (A, 57 cycles at P = 16),
the grant by the pool, the next tag of that VL on transmit, one codeword at the
peer's pull rate and the peer's own A cycles to acceptance. Without the PCS and the line
it is about 190 cycles in the RTL. A VL can carry at most W flits per round
trip, so the default window of 128 allows about 0.67 flits per cycle on one VL,
just above the line's 0.625. A transmit rate of 16 flits per 17 cycles on a
single VL, which the PCS reaches when it pulls every cycle, needs a window of
about 180 or more at zero PCS and channel latency. Spread over the four VLs,
the default window is enough. The replay store holds 256 flits per VL, the
whole sequence window, so a flit stays in its bank until it is acknowledged.
The default pool capacity of 1024 per VL equals eight initial windows.

The window also bounds the PCS and channel latency at which one VL still
keeps line rate. The largest window of 255 credits, one less than the 256
flits of a replay bank, covers a loop of 255 / 0.625 = 408 cycles. The loop
takes about 190 cycles in the RTL, so the PCS and the channel may add at most
218 cycles over the round trip, that is 109 cycles each way, and the benches
run their long-link cases at that latency.

6  Receive rules
================

6.1  Forwarding
---------------

The ack unit keeps the state below for each VL v.

=========  ===================================================================
State      Meaning
=========  ===================================================================
CE[v]      Committed expected sequence number
TE[v]      Tentative expected sequence number
NP[v]      NAK pending
CA[v]      Credits advertised to the peer, running total
FR[v]      Flits received in the session, for the unspent credits at INIT
=========  ===================================================================

Each flit slot is checked as it leaves correction, before its codeword's status
is known, as follows:

* While the link is not UP, the slot is ignored and nothing is forwarded.
* A slot with its valid bit set, VL v and sequence number s is forwarded on
  ``xbi`` when s equals TE[v], and TE[v] is incremented.
* When s lies in the 256 numbers before TE[v] (TE[v] - 256 to TE[v] - 1, modulo
  512), the flit is a duplicate. It is dropped and counted, and no NAK is due.
* Any other s (TE[v] + 1 to TE[v] + 255) lies ahead. The flit is dropped and
  the codeword marks a gap on v, so a NAK is due on v at acceptance if the
  codeword is good.

6.2  Acceptance
---------------

At cycle A, a codeword that is good or corrected and not otherwise failed is
committed, as follows:

* CE takes the value of TE as it stands for this codeword.
* Its tags (ACK, NAK and credit totals) are applied to the transmit side. The
  credit totals take effect one cycle later.
* One pool credit per forwarded flit is requested on ``crd_req``.
* NP[v] is set where a gap was marked and cleared where CE[v] passed the number
  of the pending NAK. When one codeword does both, NP[v] stays set.
* Status good is sent.

A codeword that fails in the decoder, is forced to fail, or is failed by
rollback sends status failed, if any of its flits was taken, and its tags are
ignored. A decoder or forced failure rolls TE back to CE on every VL, sets NP
on every VL, and marks failed by rollback every later codeword whose checks
started against the rolled-back pointers. A codeword failed by rollback alone
causes no rollback and sets no NP. Without that rule, one failed codeword would
fail every following codeword received back to back.

After a rollback the hold rule applies. TE stays at CE and no flit is forwarded
until slot 0 of the next codeword whose slot 0 arrives after the rollback.

A codeword is failed by rollback only when its slot 0 is checked in cycle A of
the codeword before, which needs codewords back to back at P = 16. Below
P = 16, slot 0 of the next codeword is checked at A + 1 at the earliest
(I + 41 against A = 40 + G with I = G), after the rollback, so no codeword is
failed by rollback and the hold ends with that slot 0.

A codeword is forced to fail when a flit's beat is not taken on ``xbi`` because
the ingress slice has no room, and it then forwards no further flit. Its later
slots are still checked and advance TE. It is also
forced to fail when the status queue is full as it would forward its first
flit, and it then forwards no flit. Either way it is counted once.

6.3  Counters
-------------

Each port counts the events below. Every counter is 32 bits wide and wraps. The
nanning-llr link-layer tile interface gives their addresses in section 5.2.

================================  ============================================
Counter                           Counts
================================  ============================================
CW_GOOD                           Codewords accepted with no error
CW_CORRECTED                      Codewords accepted after correction
CW_FAILED                         Codewords failed by the decoder or by
                                  rollback
CW_FORCED                         Codewords forced to fail
FLIT_DUPLICATE                    Duplicate flits in accepted good
                                  codewords, added at acceptance
ACK_DROPPED                       Out-of-window acknowledges, at most one ACK
                                  and one NAK per VL and codeword
NAK_SENT_CODEWORDS                Codewords sent with a NAK in a pulled slot
                                  0 to 3, counted when slot 16 is pulled
NAK_ACCEPTED                      NAKs that started or restarted a replay.
                                  From release 1.1 a NAK held under the
                                  replay hold is not counted here, so while
                                  REPLAY_HOLD covers the loop of section 7.3
                                  a lost codeword counts once on each NAKed
                                  VL that has unacknowledged flits from the
                                  named number
NAK_IGNORED                       NAKs ignored as naming a flit not yet
                                  in its bank at the staging read, and from
                                  release 1.1 NAKs held as repeats under the
                                  replay hold (section 7.3)
================================  ============================================

A codeword that the peer fails sets NAK pending there on every VL (section
6.2). The NAK of an idle VL names its next_seq, which the staging snapshot
excludes, so it counts in NAK_IGNORED in every codeword that repeats it. When
that VL then sends flit n while the peer still repeats NAK(v, n), the first
repeat accepted after the flit is written starts a replay of it and counts in
NAK_ACCEPTED, and under the hold the later repeats are held.

Every received codeword counts in exactly one of the first four counters, in
every link state. A forced failure counts in CW_FORCED even when the codeword
also failed otherwise. The sum of NAK_ACCEPTED and NAK_IGNORED counts every
valid NAK applied from a good codeword, in both releases, and with REPLAY_HOLD
at 0 each of them counts as in release 1.0.

7  Transmit rules
=================

7.1  Egress and credits
-----------------------

Flits from the crossbar enter an egress queue shared by the VLs. The queue is
as deep as the round trip of ``xbe_ready`` in cycles (the partition's ready
register, the top's register, the crossbar, the top's flit register, the queue
write and the registered pull that frees an entry), and at least 8 entries. A
queue of Q entries on a round trip of T cycles passes at most Q / T flits per
cycle, so Q must reach T for the transmit side to fill 16 slots of every 17
(section 11). An entry is held from its ready decision to the cycle after its
pull, 7 cycles when the PCS pulls every cycle, so 8 entries are built. A first
design with four entries filled about 53% of the flit slots. Every flit in it
already has a credit and window room, so no flit waits behind another. The port
sets ``xbe_ready[v]`` only when all of the following hold:

* The credits on v exceed the VL-v flits queued and possibly in flight.
* The window room on v (256 minus the unacknowledged flits) exceeds the same
  count.
* The queue has room for every flit possibly in flight.
* No replay is in progress, and the link is UP.
* In this session the port has received a good codeword whose control symbol is
  UP. Before that, the peer may still be in INIT_DONE and would ignore the flit
  without a NAK (section 15.2, L2).

A flit that arrives on ``xbe`` while the link is not UP is dropped, because it
was offered under the previous session's ``xbe_ready``. The partition counts
every cycle in which it showed ``xbe_ready[v]`` = 1 as a possible flit in
flight, until that flit could have arrived. The credit available on v is the
peer's credit total for v minus the new flits sent on v, modulo 256. Replayed
flits use no new credit.

7.2  Framer
-----------

The port always shows a slot on ``pcs_tx_data`` once out of reset. The slot
index runs from 0 to 16, and ``pcs_tx_sof`` is 1 on slot 0. When the PCS pulls
(``pcs_tx_ready`` = 1), the next slot is shown in the following cycle. A flit
slot carries, in priority order, a replayed flit, a new flit from the egress
queue, or nothing (slot valid 0). The slot shown may change until it is pulled.
A new flit receives its sequence number, and is written into its VL bank at
that number, when it is pulled. Every slot's acknowledge and credit fields
carry the receive side's committed state at that time (section 5.1). Slot 16
carries the control symbol and zero parity.

The framer keeps its sofs at least I cycles apart, so that a peer with the same
P never receives codewords closer than its decoder takes them. Slot 0 is shown
with ``pcs_tx_valid`` = 0 until I cycles have passed since the last pulled sof,
and the PCS cannot pull it before. At P = 16 the 17 slots of a codeword already
take 17 cycles, so ``pcs_tx_valid`` stays 1 out of reset and no logic is built.
When the PCS pulls every cycle, a codeword takes I cycles, with I - 17 cycles of
wait on slot 0 (8 at P = 11).

``pcs_tx_ready`` arrives at the partition up to 500 ps into the cycle (the
tile's 350 ps and 150 ps for one buffered wire to the west edge for ports 6 and
7), so it only selects between holding the slot shown and the next slot, which
is prepared ahead, and sets a one-bit register. Everything else that a pull
changes (the bank write, next_seq, the credit counters and the egress queue)
acts from that register in the cycle after the pull. The write buffer absorbs
the delayed bank write.

7.3  ACK and NAK
----------------

Each VL has an ack pointer (the oldest unacknowledged flit), a next sequence
number and a replay hold. For a codeword accepted at cycle A, next_seq counts
the flits pulled up to cycle A - 3. The replay hold, and every rule below that names it,
is from release 1.1. An acknowledge is applied only from a good codeword, at
its acceptance, as follows:

* ACK(v, n) is valid when n lies in [ack_ptr - 1, next_seq - 1] modulo 512. The
  ack pointer then becomes n + 1.
* NAK(v, n) is valid when n lies in [ack_ptr, next_seq] modulo 512. A valid NAK
  acknowledges every flit before n, so it sets the ack pointer to n whether it
  is applied or ignored.
* A NAK is ignored when n is not older than the staging snapshot, the lowest
  sequence number of its VL not yet written into its bank when the staging read
  was made. A flit pulled in the cycle before the read, or waiting in the write
  buffer, counts as not yet written. The rule covers n equal to next_seq at the
  staging read and at acceptance. In each case the bank entry read holds an
  older flit.
* A NAK is ignored when the replay hold of v is set and n equals the ack
  pointer, because it repeats the NAK that started the replay in progress.
* Any other valid NAK starts a replay of v from n to next_seq - 1 and sets the
  replay hold of v with its timer cleared. New transmission pauses until every
  replay has ended. A NAK that is applied during a replay of the same VL
  restarts it from its own n.
* An ACK or NAK that is not valid is dropped and counted.
* Within one codeword the NAK of a VL is applied before its ACKs, and the ACK
  checked and applied is the last ACK of that VL in the codeword.

The receiver repeats its NAK in every codeword until flit n arrives (section
5.1), so the NAKs of one lost codeword keep arriving for about one link round
trip after the replay has started. In release 1.0 each of them restarted the
replay. The replay hold lets the first of them start it and ignores the rest. A
NAK that names a later number than the ack pointer is applied as it arrives,
because the peer then holds every flit before that number. A held NAK still
makes its staging read (section 7.4). It names the replay's own first flit, so
a staged flit that still waits to be sent is kept.

The replay hold of v ends at the first of the following events:

* The ack pointer of v takes another value, through an ACK or NAK of the
  codeword that set the hold or of a later one. When the last ACK of v in the
  codeword that starts the replay moves the pointer past n, no hold remains.
* The staged first flit of the replay (flit n) is dropped before its pull,
  because a later staging read of v names another number. This includes the two
  cycles in which a pull still sends the dropped flit without being seen as its
  pull (section 7.4). The next NAK of n that is applied then starts the replay
  again and sets the hold again. Note that the later read may come from a
  codeword that fails, so that none of its tags apply. Without this end the
  timer, which waits for the pull, would never run, and every repeat of
  NAK(v, n) would be held until a session clear.
* The hold timer of v reaches REPLAY_HOLD. The timer is cleared when the hold
  is set, counts every cycle from the cycle after the pull of flit n, and ends
  the hold when it is at or above the value in force.
* The session is cleared (section 8), or the core is reset.

The NAK decision is registered one cycle before acceptance, and the hold ends
one cycle after its timer, so a NAK accepted up to REPLAY_HOLD + 2 cycles after
the pull of flit n is still held, and one accepted REPLAY_HOLD + 3 or more
cycles after it is not. A write to REPLAY_HOLD acts on running holds, so a
value at or below a running timer ends its hold, and 0 ends every hold. With
REPLAY_HOLD at 0 no hold is set, and every valid NAK that the staging snapshot
does not exclude starts or restarts a replay, as in release 1.0.

When the replayed flit n is lost as well, the peer goes on naming n, and the
first of its NAKs accepted REPLAY_HOLD + 3 or more cycles after the pull of
flit n starts the next replay. The same holds for every further loss of flit n,
and section 10.2 gives the time that this takes.

REPLAY_HOLD must cover the loop from the pull of flit n to the acceptance of
the last NAK that the peer framed before it committed flit n, less the two
cycles above. The steps of that loop are listed below, with L the PCS and
channel latency each way, from the pull of a slot to its arrival at the peer,
and A the cycles from a codeword's sof to its acceptance (section 3.2).

=================================================================  ===========
Step                                                               Cycles
=================================================================  ===========
Flit n's codeword to the peer, from a sof pulled no later than n   L
Peer's decode to acceptance                                        A
Peer's framer, one slot ahead, so the next tag pulled names n      1
Peer's codeword with that tag to the port, from its sof            L
Port's decode to acceptance                                        A
Loop after the pull of flit n                                      2A + 2L + 1
=================================================================  ===========

A NAK accepted up to REPLAY_HOLD + 2 cycles after the pull is held, so
REPLAY_HOLD must be at least 2A + 2L - 1. At P = 16 the loop is 115 cycles with
no PCS or channel latency and 333 cycles at the 109 cycles each way of the
benches' long-link runs. Section 8 bounds L by 34 + 2A + I + 2L <= 1024. The
least REPLAY_HOLD at the largest L, at both ends of the range of P, is listed
below.

====  ====  ====  ===========  ===========  =================  ==============
P     A     I     Largest L    Loop         Least REPLAY_HOLD  Spare at 1024
====  ====  ====  ===========  ===========  =================  ==============
16    57    17    429          973          971                53
11    65    25    417          965          963                61
====  ====  ====  ===========  ===========  =================  ==============

The reset value of 1024 therefore covers every P and L that this specification
allows. A lower value lets the repeats that arrive after the hold has ended
restart the replay, and a higher one delays the next replay of a lost replayed
flit by the difference (section 10.2). The nanning-llr tile integration notes,
section 11, give the setting for each link latency.

7.4  Staged replay read
-----------------------

The replay read starts ahead of acceptance. When a provisional NAK tag leaves
correction (cycle 40 + v for slot v), the named flit is read from its VL bank
into that VL's staging register, together with the staging snapshot of section
7.3. There are four staging registers of 128 bits. A staging read always loads.
At acceptance the staged flit moves to the transmit output register, where it
is shown from A + 1 when slot A + 1 is a flit slot. On a failed codeword it is
dropped. The rest of a replay is read up to two flits ahead and leaves at most
one flit per two slots on average, up to two in consecutive slots.

When a staging read names another number than a staged flit of that VL still
waiting to be sent, the waiting flit is dropped, because the newer NAK shows
that the peer holds it. The rest of that replay is still sent. The drop takes effect in the cycle after the read. The
slots shown in that cycle and in the next one are both chosen while the flit
still counts as staged, so a pull in the cycle of the drop or in the next cycle
still sends the flit when it is shown there, and neither pull is seen as its
pull. When the codeword after the one accepted at A comes back to back at
P = 16 and drops the flit, these are cycles A + 1 and A + 2. From release 1.1
the drop also ends the VL's replay hold in its own cycle, whether or not one of
these pulls sends the flit (section 7.3), because the newer NAK may come from a
codeword that then fails. A held NAK names the waiting flit's own number, so
its read keeps that flit.

When one codeword NAKs several VLs, the first flit of each VL is sent in VL
order 0 to 3, one slot each, and then the rest of each VL in turn. When a NAK
on VL u is accepted while a replay of another VL runs, u's staged flit goes in
the next flit slot, and the rest of u follows the replay in progress. Staged
first flits that wait together go in VL order, ahead of every rest. Rests
pending on several VLs are sent one whole rest at a time, lowest VL first.

8  Link initialization
======================

Each port runs the link state machine below. Only the control symbols of good
codewords move it.

============  ===============  =====================  ========================
State         Sends            Peer state seen        Next state
============  ===============  =====================  ========================
INIT          INIT             INIT or INIT_DONE      INIT_DONE, session
                                                      cleared
INIT_DONE     INIT_DONE        INIT_DONE or UP        UP
UP            UP               INIT                   INIT_DONE, session
                                                      cleared
============  ===============  =====================  ========================

In INIT_DONE a peer INIT changes nothing. A core reset puts the port in INIT.
In INIT the port forwards nothing, returns no credit and sends no flit. Flits
and credits flow only in UP. A session clear is not a rollback, so the codeword
after a session-clearing codeword is judged on its own. The tags of a good
codeword are applied only when the port is UP after that codeword's state
change and the codeword did not clear the session, so the tags of INIT and
INIT_DONE codewords are ignored.

After a core reset the port holds in INIT and ignores every received codeword
(control symbol, tags and flits, with no rollback and no NP) for 1024 cycles,
counted from its first cycle out of reset (LINK_HOLD_CYCLES). A codeword is
ignored when it is accepted within these 1024 cycles. The codewords are
still decoded and counted. Without the hold, a stale INIT_DONE that the peer
sent before it saw the reset lets the reset port join the peer's old session
(section 15.2, L1). The hold covers one round trip of the link: the port's own
last codeword out (up to 34 cycles at one idle cycle per pull), the PCS and
channel to the peer, the peer's decode to acceptance (A) and framing (I), the
way back, and the port's own decode (A). With 1024 cycles, the PCS and channel
latency L must meet 34 + 2A + I + 2L <= 1024, so L is at most about 430 cycles
each way at P = 16 and about 417 at P = 11, a bound that this specification
places on the PCS neighbour. A link therefore takes more
than 1024 cycles to come UP after a core reset.

Clearing the session sets every sequence number, ack and replay pointer, CE,
TE, NP, the credit totals in both directions and FR to 0, so the expected and
next numbers are 0. The replay store's contents become unused. The unspent
credits U[v] = CA[v] - FR[v], as they stood, are kept. The new session's
advertised total starts at U[v]. The port requests from the pool what the
initial window W lacks beyond U[v] and beyond its requests not yet granted,
that is max(0, W - U[v] - Q[v]) with Q[v] the credits requested and not yet
granted. W is the register INIT_WINDOW (default 128). The request goes out as
pulses of at most 16 credits per VL per cycle. A peer reset therefore leaks
nothing from the pool. A lowered INIT_WINDOW takes no unspent credit back, so
the window in use can stay above it until a core reset.

From release 1.1 a session clear also ends the replay hold of every VL and
clears its timer, as a core reset does. The new session's first NAK of flit 0
therefore starts a replay even when a hold of the last session had time left
(section 15.2, H5).

A session clear also empties the egress queue, whose flits were reserved
against the old session's credits. From the cycle after the clear no slot
carries a flit of the old session, and a slot pulled in the clear cycle counts
for neither session, so the first new flit of each VL is sent with number 0.

9  Replay store
===============

Each VL has its own bank of two ``llr_ram_256x64`` macros, holding the low and
high halves of the flit. The address is the sequence number's bits [7:0], so a
bank holds 256 flits, the whole window. The replay capacity and latency are
those of the withdrawn 256x128 bank.

The macros are single-port, which is enough because a bank sees at most one
access per cycle, for the following reasons:

* New transmission pauses during a replay, so replay reads and new-flit writes
  compete only at its start, when a flit shown before the replay is pulled.
* Each cycle a bank serves, in priority order, a staged read, the drain of the
  one-flit write buffer, the write of a new flit and a replay read. A new flit
  that finds its bank taken waits in the buffer. Because the buffer drains
  before any replay read, no replay read finds its flit still waiting (section
  15.5, P1).
* A bank is read by staging at most once per received codeword, since slot v
  carries the NAK of VL v, and received codewords are at least I cycles apart,
  so the staged reads of one bank are at least I cycles apart too. A run of new
  flits of one VL ends at the latest at the control slot (every 17 pulls, at
  most one pull per cycle), so the buffer is empty at most 17 cycles after the
  staged read that filled it, before that bank's next staged read, and a staged
  read never finds its flit in the buffer.

The margin of the last argument is I - 17 cycles, exactly zero at P = 16 and 8
at P = 11. It holds while the PCS keeps its sofs at least I cycles apart and
the transmit codeword has a control slot every 17 pulls. Every read therefore
returns the flit last written at its address.

10  Latency
===========

10.1  FEC latency
-----------------

The FEC latency (figure ``fec_latency_cycles``) is measured on codewords whose
slot 0 is forwarded. It is the cycle of that flit on ``xbi{p}_flit`` minus the
cycle of the sof on ``pcs{p}_rx_data``. A codeword whose slot 0 is dropped (for
example under the hold rule) leaves its first flit later and would measure the
drop rather than the decoder, so it is not counted. The budget at the tile is
listed below.

=================================================  ======
Step                                               Cycles
=================================================  ======
Input register                                     1
Syndrome accumulation of 17 groups                 17
Syndrome final stages                              2
Key equation, 14 iterations                        14
S14 check and error evaluator                      1
Chien load                                         1
Chien and Forney                                   3
Chien groups before the one finishing entry 0      f(0)
Correction                                         1
Partition output register                          1
Ingress slice in the top                           1
Total, against the limit of 44                     42 + f(0)
=================================================  ======

The figure is 42 + f(0) at the tile when the ingress slice is empty and the
crossbar takes every beat, with f(0) = floor(15 / P). It is 42 at P = 16 and
43 for P from 11 to 15, because entry 0 then needs a second Chien group. At
P = 11, flit slot 0 reaches the partition's ``xbi_flit`` in cycle 42 and the
tile's pins in cycle 43, one cycle inside the limit.

10.2  Replay latency
--------------------

The replay latency (figure ``replay_latency_cycles``) is measured for every
accepted NAK, that is one not ignored, in codeword C. It is the cycle in which
the first replayed flit is pulled minus the cycle sof(C) + A, with A = 40 + G.
A slot is pulled in a cycle in which both ``pcs_tx_ready`` and ``pcs_tx_valid``
are 1. The bench cannot see acceptance, so the measurement counts from that
fixed offset. When one codeword NAKs several VLs, the figure is taken for its
first replayed flit, and the other VLs follow one slot each.

The staged flit moves into the transmit output register in cycle A and is shown
from A + 1 in the first flit slot not yet pulled, ahead of any new flit. A
legal pull pattern pulls one slot per cycle in which ``pcs_tx_ready`` and
``pcs_tx_valid`` are 1 and leaves at most one idle cycle between pulls. In its
worst case the last flit slot is pulled in cycle A, so the control slot is
shown at A + 1 and pulled after one idle cycle, and slot 0 with the replayed
flit is pulled after another idle cycle, at A + 4. That is one cycle inside the
limit of 5.

Below P = 16 the framer's sof spacing adds a second worst case. When the PCS
pulls every cycle and the last flit slot is pulled in cycle A, its sof was
pulled at A - 15 and the next slot 0 is valid from A - 15 + I. If the PCS then
takes its one idle cycle in the first cycle of valid, the replayed flit is
pulled at A + I - 14. The worst replay latency is therefore max(4, I - 14)
cycles, as listed below. It holds the limit of 5 only for P of 15 or more.

================================  ====  ====  ====  ====  ====  ====
P                                 11    12    13    14    15    16
================================  ====  ====  ====  ====  ====  ====
Worst replay latency (cycles)     11    9     7     6     5     4
================================  ====  ====  ====  ====  ====  ====

From release 1.1 a NAK held under the replay hold (section 7.3) is ignored, so
it starts no replay and has no replay latency. The limit of 5 cycles applies to
every NAK that starts or restarts a replay.

A replayed flit that is lost as well takes longer to recover. The peer goes on
naming flit n, and the next replay starts with the first of its NAKs accepted
REPLAY_HOLD + 3 or more cycles after the pull of the lost copy. NAKs arrive
once per received codeword (at least I cycles apart, about 26 cycles at line
rate), so that NAK is accepted between REPLAY_HOLD + 3 cycles and one received
codeword later, and its first flit is pulled within the replay latency above.
Counted from the first NAK that reports the second loss, accepted at most one
loop (2A + 2L + 1, section 7.3) after the pull, the recovery takes about
REPLAY_HOLD - 2A - 2L + 2 cycles plus up to one received codeword. At P = 16
with no PCS or channel latency and the default of 1024 that is about 912 to 938
cycles. The replay latency figure does not show this time, because the NAKs
that wait are held and count in NAK_IGNORED.

The sender cannot tell a NAK that reports a second loss from a repeat of the
first. The tag carries only the VL and the number of the missing flit (section
5.1), and the peer frames the same NAK(v, n) before and after it has failed the
replayed copy, so only the time since the pull separates the two. A field that
did, for example a bit that the receiver toggles at each failed codeword, would
change the link format. Release 1.1 keeps the format, so that a port of either
release works with a peer of the other, and the recovery time is kept short
instead by a REPLAY_HOLD near the link's loop.


11  Throughput
==============

The decoder takes one codeword every I cycles. At P = 16 that is 2720 bits in
17 ns or 160 Gb/s. The line delivers 106.25 Gb/s, one codeword every 25.6 ns,
so the decoder keeps a margin of 1.5. The rate at each P in the range is listed
below. At P = 10 the interval would be 28 cycles, below line rate.

================================  ======  ======  ======  ======  ======  ======
P                                 11      12      13      14      15      16
================================  ======  ======  ======  ======  ======  ======
Interval I (cycles)               25      23      21      20      19      17
Decoder rate (Gb/s)               108.80  118.26  129.52  136.00  143.16  160.00
================================  ======  ======  ======  ======  ======  ======


The figure ``rx_line_gbps`` is the sum over the codewords decoded of 2720 bits,
divided by the elapsed time in ns, per port, and the minimum over the ports is
reported. The bench measures it in the sustained workload with all eight ports
loaded, against a limit of at least 106.25. The bench sends at the decoder's
full rate, so the figure reads 160.00 at P = 16 when every codeword is decoded. The
figures of the sustained workload on the current RTL are listed below.

=========================  ==========  ==========  =====================
Figure                     Partition   Tile        Limit
=========================  ==========  ==========  =====================
``rx_line_gbps``           160.00      160.00      at least 106.25
``fec_latency_cycles``     41          42          at most 44
``replay_latency_cycles``  2           3           at most 5
``tx_flits_per_cycle``     0.593       0.553       none
=========================  ==========  ==========  =====================

The partition's FEC latency is one cycle shorter because the ingress slice of
the top is not in its path. ``tx_flits_per_cycle`` depends on the workload's
pull pattern, losses and replays, and has no limit.

The transmit side must sustain 16 new flits per 17 pulled slots, on one VL or
spread over the VLs, when the PCS pulls every cycle and the crossbar offers
flits under ``xbe_ready``. On one VL the peer's credits also bound the rate, so
it reaches 16 per 17 only with a window that covers the credit round trip
(section 5.3). The bench requires at least 95% of the flit slots to carry a
flit in that case, and measures 1.000 with the eight-entry queue. Below P = 16
the sof spacing limits the transmit side to 16 flits per I cycles, 0.640 per
cycle at P = 11.

From release 1.1, with one replay per lost codeword (section 7.3), the rate of
new flits on a port under losses has an estimated floor, for a loss-free rate
r0 below about 0.4. A lost codeword
pauses new flits on the VLs that it NAKs for about one loop of section 7.3,
2A + 2L + 1 cycles, since it starts one replay; a replayed flit that is lost
again waits for the hold to end instead (section 10.2). Counting every lost
codeword as one loop, a port that loses k codewords in a run of T cycles, and
that sends r0 new flits per cycle with no loss, sends about

    r0 / (1 + k (2A + 2L + 1) / T)

new flits per cycle, where the release 1.0 rule, which restarts the replay
at every repeat of the NAK, has no such floor. The benches' long-link failures
run (L = 429 each way at P = 16, a loop of 973 cycles, about 550 codewords of
17 cycles, so T is about 9,350) prints the least rate over its ports as
``new_flits_per_cycle``. In the sign-off run of ``llr_tile_eco1`` at commit
e5a7189 its loss-free port sent 0.471 and its worst port lost 9 codewords, so
the floor is 0.471 / (1 + 9 x 973 / 9,350) = 0.243, and the sign-off goal of
both ECO levels is at least 0.24. That run measured 0.304 on the worst port
and the partition's run at the same commit 0.423. The floor is a bound for
these runs' loss counts, not a figure of the link: it falls as losses crowd
into a run.

12  Size
=======12  Size
========

12.1  Estimates
---------------

The planned size was 26,000 cells per partition and 14,000 for the top. The
unit costs from the GF(2^10) constant-multiplier matrices put the partition
near 40,000 cells at P = 16. The main contributors of that estimate are listed
below.

==========================================  ================
Unit                                        Estimate (cells)
==========================================  ================
Syndrome unit                               9,000
Chien and Forney bank at P = 16             9,000
Error evaluator as a separate unit          5,600
==========================================  ================

The error evaluator runs on the key-equation multipliers in one more cycle,
which saves about 5,000 cells.

12.2  Choosing CHIEN_POSITIONS
------------------------------

P may lie between 11 and 16 and still clear line rate. The rule is to set P,
after the first synthesis, to the value whose cell count comes nearest the
planned size, and to correct the planned size when even that value misses it.
The slot and the tile outline are then derived from the corrected size (section
13). A smaller P shrinks only the Chien and Forney bank, roughly in proportion
to the positions, and adds a gearbox that aligns P-position groups to 16-symbol
entries. It also lengthens the codeword interval to 25 cycles at P = 11 and
breaks the decoder's fixed timing of one corrected group per cycle.

The partition was synthesized at every P from 11 to 16 on the RTL that builds
them all, each with its own copy of the parameter file, and each netlist was
proved equal to its RTL. The cells by P are listed below. The gearbox costs 700
to 1,600 cells, so the partition shrinks by at most 2,355 cells (at P = 12),
and no value comes near the planned 26,000.

============================  ======  ======  ======  ======  ======  ======
P                             11      12      13      14      15      16
============================  ======  ======  ======  ======  ======  ======
Chien and Forney bank         8,820   9,504   10,436  11,162  11,840  12,576
Gearbox                       1,454   677     1,598   1,095   1,593   0
Partition                     40,386  40,206  42,369  42,776  43,406  42,561
FEC latency at the tile       43      43      43      43      43      42
Worst replay latency          11      9       7       6       5       4
Decoder rate (Gb/s)           108.80  118.26  129.52  136.00  143.16  160.00
============================  ======  ======  ======  ======  ======  ======

P = 11 meets the FEC latency and the receive rate, but its worst replay latency
is 11 cycles against the limit of 5 (section 10.2). Stepping up one value at a
time, the limit is first met at P = 15, and P = 16 has fewer cells than P = 15.
P therefore stays at 16, which also keeps the decoder's margin of 1.5 over line
rate. The planned sizes stay corrected to 42,561 cells for the partition and
26,000 for the top, of which the credit pool that grants on every VL in every
cycle takes 14,709. The partition stays within its sign-off ceiling of 52,000
cells. The top does not stay within its ceiling of 28,000: with each port's
reserve kept per VL and the limit at POOL_CAP, the credit pool synthesizes to
22,235 cells and the top's own logic to 33,161 (commit 79f3a85), 18% over. The
top's cell count is an open miss. The slot and the tile outline of section 13
are unchanged.

12.3  Size at first synthesis
-----------------------------

*The figures of this subsection come from the first synthesis run of both
levels, recorded in the run table. They are synthesis estimates at the slow
corner, before scan insertion and layout.*

The partition's cells by unit are listed below. The cells exclude the eleven
macros and include registers and clock gates.

===========================  =======  =========  ======  =====
Unit                         Cells    Registers  Macros  SLVT
===========================  =======  =========  ======  =====
Syndromes                    4,690    304        0       7.2%
Key equation                 9,402    785        0       1.1%
Chien and Forney             12,514   1,032      0       3.6%
Delay line                   686      170        3       1.0%
Decoder control              362      167        0       35.6%
Ack unit                     2,246    454        0       3.3%
Ingress output               335      142        0       50.4%
Replay store                 5,349    1,362      8       1.4%
Egress queue                 2,053    742        0       1.5%
Transmit framer              1,422    37         0       1.8%
Port registers               1,529    401        0       7.2%
Partition's own logic        762      295        0       20.1%
Partition                    41,350   5,891      11      4.0%
===========================  =======  =========  ======  =====

The top's own cells are listed below, without the partitions.

===========================  =======  =========  =====
Unit                         Cells    Registers  SLVT
===========================  =======  =========  =====
Ingress slices (8)           7,622    2,152      0.7%
Egress slices (8)            2,216    1,080      0.0%
Credit pool and arbiter      14,709   2,108      14.5%
Register front end (rclk)    245      80         0.0%
Register core                789      175        1.1%
Resets and glue              44       14         20.5%
Top                          25,625   5,609      8.6%
===========================  =======  =========  =====

The run synthesized the first commit holding the whole RTL, with a 10% late
cell derate as margin for placement, and with the egress queue still at four
entries. Both levels meet the 1.0 ns clock by synthesis's own estimate, and
both stay far below the SLVT ceiling of 28%. After the egress queue grew to
eight entries, a later synthesis gave 42,561 cells for the partition and 24,986
for the top. Each partition holds exactly eleven macros with 6,320 um2 of macro
area (three of 234 um2 and eight of 702 um2).

13  Floorplan
=============

13.1  Partition
---------------

The partition is a rectangle at 50% starting utilization, counting cells and
macros over the core area. The cell area counts every flop at the size of its
scan twin, so the core is at 50% after the flops are swapped. The width is
fixed at 114.9 um by the replay store and the delay line. At the first
synthesis the cells take 6,342 um2 with every flop at its scan size and the
macros 6,320 um2, so the core needs about 25,300 um2. With the height rounded
up to whole steps of 2.16 um (eight rows and 45 tracks of M4, so a macro on any
step has its pins on M4 tracks) and a margin on each side, the slot is 114.9 um
by 224.6 um. The first estimate of 180 um assumed 26,000 cells. The slot is
derived again from each netlist until RTL freeze. The netlist with the
eight-entry egress queue (42,572 cells) gives 114.9 um by 233.3 um, which is
the current slot.

The macros are placed from the data flow. The PCS pins are on the south edge,
receive in the west half and transmit in the east half. The crossbar, credit,
register, clock, reset and scan pins are on the north edge, ingress above the
decoder and egress above the replay store. The receive logic runs north from
the receive pins to the ingress pins, and the transmit logic runs south from
the egress pins to the transmit pins. The macro signal pins are all on one side
edge (M4), so the placement is as follows:

* The delay line stands at the west edge as a column of three register files
  from the northwest corner down, mirrored so that their pins face east toward
  the correction stage.
* The replay store stands at the east edge as two columns of four RAMs, 168 um
  high, from the southeast corner up. The west column is mirrored, so the two
  columns face each other across a channel of about 12 um. The channel holds
  the read multiplexer and the transmit output registers, which keeps the
  replay read (access, wire and VL multiplexer in one cycle) short. The banks
  run from VL 0 in the south to VL 3 in the north, with the low halves in the
  west column and the high halves in the east column. The store is about 45.4
  um wide.

The north edge holds, from west to east, the ingress pins over the west 40% of
the width, then the credit, register, clock, reset and scan pins, and the
egress pins above the replay store. Pins use M4 on the side edges and M5 on the
north and south edges.

13.2  Tile
----------

The tile is L-shaped, a rectangle with its northeast quarter notched out for
the crossbar ingress stage. It holds nine slots of partition size, as listed
below.

=====================  ==================================  ==================
Row                    Slots, west to east                 Orientation
=====================  ==================================  ==================
South leg              ``u_port0`` to ``u_port5``          N, PCS pins on the
                                                           tile's south edge
West leg, above the    ``u_port6``, ``u_port7``, top       FS, crossbar pins
spine                  logic region                        face the spine and
                                                           PCS pins face north
=====================  ==================================  ==================

The outline follows from the slot. The width is six slots and five channels of
11.7 um, 747.8 um of core and 749.5 um of die. The height is a band of 4.3 um
(16 rows) under the south row for the buffers of the PCS ports, the south row,
the spine of 60.5 um, the north row and a channel of 43.2 um above the west
leg, which carries the PCS buses of ports 6 and 7 west to the tile's edge. With
the current slot of 233.3 um that is 578.9 um of die. The west leg is three
slots and two channels wide, so the notch starts 381.5 um from the west edge
and 302.4 um from the south edge. The first estimate of about 750 um by 480 um
assumed the 180 um slot. The outline joins the limits at RTL freeze.

The spine runs the full width between the rows. It carries the clock trunk and
the crossbar buses. The buses of ports 3 to 5 leave on the notch's horizontal
edge, and those of ports 0 to 2, 6 and 7 on its vertical edge, beside the top
logic region. Near ports 0, 1, 6 and 7 the spine carries about 1,450 wires
against a horizontal track supply of about 1,510, so the first global route of
the tile decides the spine height. That route, with the spine at 60.5 um, left
no real overflow and 88 gcell edges over the adjusted capacity, so the spine
keeps its height. Plain channels between partitions in a row are 12 um at most.

The tile's pins are on these edges:

* PCS links on the outer south edge (ports 0 to 5, under their partitions) and
  the outer west edge (ports 6 and 7).
* Crossbar ingress and egress of ports 3 to 5 on the notch's horizontal edge,
  above their partitions, in line with the partition pins.
* Crossbar ingress and egress of ports 0 to 2, 6 and 7, the crossbar returns,
  and ``clk``, ``rst_n`` and ``scan_en`` on the notch's vertical edge. The
  notch corner is the point nearest to all eight partitions.
* The register port, ``rclk``, ``rrst_n`` and the top's own scan chains on the
  west leg's north edge, above the top logic region.
* The scan chain pins of each partition near it, on the west edge at the spine
  for ports 0, 1, 6 and 7, on the notch's vertical edge for port 2 and on its
  horizontal edge for ports 3 to 5.

13.3  Layers and power
----------------------

Partitions route on M1 to M6 and bring their power pins out on M6. The top
routes on M1 to M7. Its grid has rails on M1 and M2, straps on M5 and M6
outside the partitions, straps on M7 at a pitch of 5.4 um everywhere, which
land on the partitions' M6 pins, and straps of 1.6 um on M8 and M9 at 36 um per
rail. The M9 straps are the supply pins, fed from bumps over the tile.

The static IR-drop limit is 3% per rail, shared as 0.6% inside a partition and
2.4% in the top, since the drops of the two levels add. The split follows from
the replay store. Each partition draws 41 mW in its macros (eight RAMs at 4 mW
and three register files at 3 mW), and the 32 mW of the replay store fall on
about 7,600 um2, about 4 W/mm2. With bumps at 50 um per rail, the top's drop
over the replay columns was estimated at 3.4%, while the partition needs less
than 0.5%. In a mesh fed at points, the drop scales with the square of the feed
pitch, so bumps at 40 um or less per rail over the replay stores, with dense M7
straps there, bring the top's drop to about 3.4% x (40/50)^2 = 2.2%, within
2.4%. The partition's share of 0.6% keeps a margin over its 0.5%. These figures
are estimates until sign-off measures both levels.

14  Sign-off structure
======================

Sign-off runs on two levels, ``llr_port`` and ``llr_tile``, in the two modes
``func`` and ``shift``. The partition is signed off alone, and the tile with
the partition's views. The limits of each level are the specification's and are
not relaxed. They are listed below. The top misses its cell ceiling (section
12.2).

=================================  ==================  ====================
Limit                              ``llr_port``        ``llr_tile``
=================================  ==================  ====================
Cell ceiling                       52,000              28,000 (top logic)
Core clock period, func            1.0 ns              1.0 ns
Register clock period, func        none                5.0 ns
Both clocks, shift                 10 ns               10 ns
Uncertainty, hold and setup        8 ps, 30 ps         8 ps, 30 ps
PCS port delay                     none                350 ps
Crossbar port delay                none                450 ps
Register port delay (rclk)         none                2.5 ns
Port driver and load               none                BUFx4, 5 fF
Static IR drop per rail            0.6%                2.4%
Signal layers                      M1 to M6            M1 to M7
Supply layers up to                M6                  M9
Macro power                        4 mW, 3 mW          from the partition
rx_line_gbps                       at least 106.25     at least 106.25
fec_latency_cycles                 at most 44          at most 44
replay_latency_cycles              at most 5           at most 5
=================================  ==================  ====================

The partition's own port budgets, its clock crossings and the tile outline are
not among the limits. The project's own scripts measure what sign-off does not.
These are utilization, channel widths, pin edges, the SLVT share (at most 28%
of cells at each level), the macro count and shape (exactly eleven per
partition, none of the withdrawn shape), the scan chains and a scan shift
simulation through every chain, a four-state simulation in which no control
output is unknown after reset, and flat timing across the hierarchy.

15  Model checking of the link protocol
=======================================

15.1  Link protocol model
-------------------------

The link protocol was model-checked in Murphi before its RTL was written. The
model holds two ports joined by a link in each direction: the sender's transmit
side with its replay bank and replay hold, the receiver's ack unit, credit pool
and crossbar entries, and one other port that shares the pool and may block. It
checks that every flit is delivered once, in order and with its own data, that
no flit is accepted without a credit, that the model cannot deadlock, and that
every flit taken is acknowledged and its credits return. From release 1.1 it
also checks that every replay start follows a codeword lost after the last
replay start from the same number. The release 1.0 sender passes every check
but that one against the same receiver. The replay hold changes neither the
tags nor the receiver, so the runs also cover a link between a port of each
release. Each rule found or confirmed by the model has a switch in the model,
and with the switch off the model finds the counterexample below. The models
run with ``make model``, outside the checks run on every change, and ``make
model-negative`` runs the switches and the release 1.0 sender. The state
counts and run times of each model are recorded in nanning-llr ECO 1, section
5.1.

15.2  Findings
--------------

The model's findings are listed below. Each counterexample is a bench run.

.. list-table::
   :header-rows: 1
   :widths: 6 50 10 34

   * - Id
     - Counterexample
     - Severity
     - Rule
   * - L1
     - The peer sends two INIT_DONE codewords back to back. The port takes
       the first, goes UP and advertises a credit, and then its core is reset
       alone. In INIT it takes the second, stale INIT_DONE, clears a session
       and goes UP, while the peer never saw an INIT and keeps its old
       session. The peer sends a flit on a credit that the reset pool never
       granted, so the crossbar queue overflows. Variants lose a flit or stop
       the link.
     - High
     - After a core reset the port ignores every received codeword for 1024
       cycles, one link round trip at up to about 430 cycles of PCS and
       channel latency each way (section 8). No rule on the control
       symbol alone fixes it without an identity that survives the reset.
   * - L2
     - The port goes UP on the peer's INIT_DONE before it has sent INIT_DONE
       itself, and puts a flit in its first codeword, which carries UP. The
       peer is still in INIT_DONE when it checks the slot, so it ignores the
       flit without a gap or a NAK, and the VL stops with one flit
       unacknowledged.
     - High
     - No new flit is sent until a good UP codeword was received in the
       session (section 7.1).
   * - L3
     - A flit waits in the egress queue, reserved against the old session's
       credits, when the peer resets. After the new handshake it is sent
       with a peer credit total of 0, so the peer accepts a flit without a
       credit.
     - High
     - A session clear empties the egress queue, and a flit arriving while
       the link is not UP is dropped (sections 7.1 and 8).
   * - L4
     - The pool is short and the peer resets twice before it grants. Each
       clear requests the whole window again, so the port's credits grow by a
       window per reset and alias beyond 255.
     - Medium
     - The refill at a clear counts the requests not yet granted, so the
       unspent and pending credits never exceed the window (section 8).
   * - L5
     - A replay started by a NAK in flight while the receiver committed the
       whole window brings flit TE - 256. An open duplicate interval calls it
       ahead, marks a gap and sends a NAK that the sender ignores, repeated
       until a new flit arrives.
     - Low
     - The duplicate interval is closed at 256 numbers behind TE (section
       6.1). A peer that follows this specification cannot produce the case,
       because a window of at most 255 credits never leaves 256 flits
       unacknowledged, so the rule is a guard and has no bench run.
   * - L6
     - A 9-bit INIT_WINDOW allows 511, while credit totals are carried
       modulo 256.
     - Low
     - INIT_WINDOW is 8 bits wide, so the window is at most 255.
   * - C1
     - A NAK names flit n while next_seq is n, flit n is sent before
       acceptance, and the old bank entry is replayed under n.
     - High
     - Confirmed: the NAK that names next_seq as seen at the staging read is
       ignored (section 7.3).
   * - C2
     - Without the unspent credits kept through INIT, a peer reset loses the
       unspent window from the pool.
     - High
     - Confirmed: unspent credits are kept (section 8).
   * - C3
     - Without a reserve per port, a port whose crossbar output is blocked
       takes the whole pool and the other link never gets a credit.
     - High
     - Confirmed: a reserve per port and VL.
   * - H1
     - From release 1.1. The peer names the lost flit n in every codeword
       until the replay arrives, and the port restarts the replay on each
       repeat.
     - Medium
     - The replay hold (section 7.3). The release 1.0 sender shows the case.
   * - H2
     - From release 1.1. The hold ends before the last repeat that the peer
       framed before it committed the replayed flit, and that repeat restarts
       the replay.
     - Medium
     - REPLAY_HOLD covers the loop (section 7.3). Switch
       HOLD_COVERS_LOOP.
   * - H3
     - From release 1.1. The hold ends only on a pointer move. The replayed
       flit is lost too, every repeat is held, and the VL stops.
     - High
     - A timer ends the hold (section 7.3). Switch HOLD_TIMER.
   * - H4
     - From release 1.1. A hold that outlives a pointer move holds the NAK
       of a new loss.
     - Medium
     - The hold ends on a pointer move (section 7.3). Switch
       HOLD_ENDS_ON_ACK.
   * - H5
     - From release 1.1. A hold left from the last session holds the new
       session's NAK of flit 0.
     - Medium
     - A session clear ends the hold (section 8). Switch
       HOLD_ENDS_AT_CLEAR.

15.3  Decisions taken in the model
----------------------------------

Writing the model required the following choices, which this specification
adopts:

* The tags of a good codeword are applied only when the port is UP after the
  codeword's state change and the codeword did not clear the session.
* All tags of one codeword carry one committed state, and the NAK slot is
  applied before the ACK slots.
* A failed codeword sets NP in any link state. The session clear clears it.
* In INIT_DONE a peer INIT changes nothing.
* With these rules an ACK or NAK outside the window, a flit number outside both
  windows, and a flit without a credit never occur between correct ports. The
  model treats each as an error, and the counters remain for corrupt codewords.

From release 1.1 the models also required the following choices:

* The replay hold is keyed to the ack pointer and stores no number, so it needs
  no 9-bit register and has no case at the wrap of the numbers. A stored n that
  ended on its timer alone would hold a fresh NAK of n + 512 on a short link.
* The hold timer starts at the pull of the replay's first flit, not at
  acceptance.
* A held NAK still makes its staging read and keeps the waiting staged flit.
* Held NAKs count in NAK_IGNORED, so NAK_ACCEPTED counts replay starts.

15.4  What the model leaves out
-------------------------------

The model is cut down to stay well under five minutes. It has one VL, one flit
slot and one acknowledge per codeword, sequence numbers modulo 4 with a window
of 2, and credit totals modulo 4 with a window of 2. The pool holds 3 entries
(a reserve of 1 per port and 1 shared) and is shared with one other port. Data
flows one way, so the sender's pool and the receiver's own flits are not
modelled. A run takes at most 3 flits and one reset of either port, and at most
two codewords are in flight in each direction. It has no cycle timing, so the
tentative pointers, the hold rule, rollback marking and the staging overlap are
left to the replay pipeline model. The reset hold is ideal, in that no codeword
sent before the peer saw the reset acts after it.

The replay hold's timer (release 1.1) is abstract. It runs out only once the
loop of section 7.3 has completed (with HOLD_COVERS_LOOP off, at any time after
the pull), so the model shows one replay per loss and recovery from any number
of lost replays, while the loop's length, REPLAY_HOLD and the recovery time
rest on sections 7.3 and 10.2. Both models have one VL, so several NAKs per
codeword under a hold are not checked, and writes to REPLAY_HOLD are not
modelled.

15.5  Replay pipeline model
---------------------------

The replay pipeline was model-checked cycle by cycle, with the tables and only
the stalls and bypasses that this specification states. The receive side holds
the tentative and committed pointers, the hold rule, rollback marking, the
status queue and the ordered ingress slice. The transmit side holds the staging
registers, the write buffer, the bank, the replay reads and the framer, and
from release 1.1 the replay hold and the drop of a waiting staged flit. Slot c
is checked in step c, acceptance A follows the control group and is also slot 0
of a back-to-back next codeword, and pointers take their new values at A + 1.
Both sides pass. The transmit side also checks that replayed flits leave in
order and that a replay ends only after its last flit, and both checks were
seen to fail on a bad input. From release 1.1 it checks that every replay hold
can end without an ACK, which fails with HOLD_ENDS_ON_CANCEL off (H6). The
model has no peer, so a VL that stops is checked as a state of the hold, one
whose timer has not started while its first flit no longer waits. The
findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 50 10 34

   * - Id
     - Counterexample
     - Severity
     - Rule
   * - P1
     - Codeword C NAKs VL 0 and is accepted at A. The back-to-back codeword
       C + 1 repeats the NAK, so its staged read takes the bank at A, when
       the PCS also pulls a new VL-0 flit, which waits in the write buffer.
       At A + 1 a replay read of that number takes the bank ahead of the
       buffer and sends the old entry.
     - High
     - Bank priority is staged read, buffer drain, then replay read
       (section 9).
   * - P2
     - C0 fails and C1 follows back to back. C1's slot 1 carries VL 1's
       committed expected flit and is checked against the rolled-back
       pointer. Without the hold it is forwarded in a codeword failed by
       rollback, C2 then commits past it, and the flit is never delivered.
     - High
     - Confirmed: the hold rule (section 6.2).
   * - P3
     - C0 with VL 0 flits 10 to 12 fails. C1's flit 13 is checked against
       the tentative pointer, accepted and committed, so the crossbar
       receives 13 before 10 to 12.
     - High
     - Confirmed: marking failed by rollback (section 6.2).
   * - P4
     - Every back-to-back codeword after one failure is failed by rollback,
       each marking the next, so the link never recovers at line rate.
     - High
     - Confirmed: a codeword failed by rollback alone causes no rollback.
   * - P5
     - A status that bypasses the ingress slice reaches the crossbar while
       its codeword's last flits still wait in the slice.
     - Medium
     - Confirmed: statuses ride the ordered beat stream.
   * - P6
     - NAK(n) staged with n equal to next_seq, flit n pulled before A, and
       the old entry sent under n at A + 1.
     - High
     - Confirmed: the staged next_seq rule (section 7.3).
   * - P7
     - From release 1.1. NAK(0, n) in slot 0 and ACK(0, n) in slot 4 of one
       codeword. The ACK moves the pointer to n + 1, and the next codeword's
       NAK of n + 1 is held.
     - Medium
     - The hold ends on the codeword's last ACK (section 7.3). Switch
       HOLD_ENDS_ON_ACK.
   * - H6
     - From release 1.1. NAK(0, n) starts a replay and sets the hold. The
       next codeword fails, and the staging read of its provisional NAK of
       another number drops the staged flit n while it waits, or in the
       cycle of its pull. The hold timer never starts, every repeat of
       NAK(0, n) is held, and VL 0 stops.
     - High
     - The drop of the staged first flit ends the hold (sections 7.3 and
       7.4). Switch HOLD_ENDS_ON_CANCEL.

Writing the pipeline model required the following choices, which this
specification adopts:

* The identifier toggles once per codeword with a flit taken, and a status that
  rides with a flit carries the other identifier. A status refers to the oldest
  codeword that the crossbar has staged, and the crossbar applies a beat's
  status before that beat's flit.
* The hold starts at A, with pointers rolled back from A + 1, and ends at slot
  0 of the first codeword that starts after A. The codeword failed by rollback
  is the one whose slot 0 is checked in cycle A, which exists only when
  codewords come back to back.
* A codeword that would forward its first flit while the status queue is full
  forwards none and is forced to fail, so the crossbar never holds three
  unresolved codewords.
* The framer shows a slot from the registers of its cycle. A new flit shown in
  cycle A may be pulled in A although the replay starts at A. It is numbered
  next_seq and falls inside the replay range.
* Replay reads run one flit ahead of the output register, so one replayed flit
  can leave per pull.
* The credit total of an accepted codeword is applied at A + 1. A flit taken at
  A uses the older total, which is safe because totals only grow within a
  session.
* From release 1.1 the hold ends when the staged first flit of its replay is
  dropped, and its timer still starts at the pull. A timer counted from the
  set of the hold would have to add the longest wait from the set to the pull
  to the least REPLAY_HOLD of section 7.3.

The pipeline model has one VL, so several NAKs in one codeword, their VL order
and the four staging registers are not modelled. It has two flit slots per
codeword, sequence numbers modulo 4 and a window of 2. NAK generation on the
receive side and the link states are left to the link model. The two sides are
checked apart and share only the codeword status, which each takes as free.
The model leaves out the pull in the cycle after a drop, which in the RTL still
sends the dropped flit (section 7.4), because the hold has ended by then
(release 1.1).

16  RTL freeze status
=====================

The RTL is frozen at the commit that fixed the replay reader, the last
commit that changed ``rtl/`` (its hash is in the README). It was first frozen
at e191855 with P fixed at 16. It was changed twice after that. The first
change made every P from 11 to 16 build, so that the choice of P could be made
by measurement (section 12.2, commit 6412bdc). At the chosen P = 16 the gearbox
is wiring and the framer's sof spacing builds no logic, and the partition's
outputs were cycle-identical to those of e191855. The second change fixed a
replay that sent one flit twice: when a NAK restarted the replay of a VL in
the cycle in which the replay reader picked that VL, the reader started from
the old replay pointer. The tile bench's failures run at 109 cycles of link
latency showed it, and it now waits one cycle for the new pointer. Later
changes to the benches, constraints and layout scripts leave the RTL as it is.
Coverage is among the checks run on every change, and the outline joins the limits as a die-area goal. The
outline and slot at freeze are listed below.

==============  ================================================================
Level           Outline at freeze
==============  ================================================================
``llr_port``    Rectangle, 114.912 um by 233.280 um (26,807 um2)
``llr_tile``    L-shaped, bounding box 749.520 um by 578.880 um (433,882 um2),
                the northeast part notched out from x = 381.456 um and
                y = 302.400 um (332,120 um2 of die)
==============  ================================================================

The run table in ``runs/`` gives the figures of each level's latest runs, and
the items that are open stand in ``signoff/pending`` with their figures.

17  Timing plan of the 1.1 GHz grade
====================================

17.1  Clocks and limits
-----------------------

The 1.1 GHz grade is release 1.1's design, the replay hold of ECO 1 included,
built anew from synthesis at the levels ``llr_port_1100mhz`` and
``llr_tile_1100mhz``. Only the core clock changes. Its period is 0.909 ns in
mode ``func`` at SS, 0.63 V, 100 C. The register clock (5 ns), the scan shift
clock (10 ns), the uncertainty (30 ps for setup, 8 ps for hold), the 5%
derate, the neighbours' port delays in ps, the latencies in cycles, the
replay capacity, the SLVT ceiling, the IR-drop shares, the layers and
release 1.1's slot, outline, pin order and pin positions stay as they are,
so that the grade's partition and tile drop into release 1.1's places. The
bench of release 1.1 runs unchanged at the grade's period.

The RTL is release 1.1's. No unit is pipelined further, so the latencies of
section 10 keep their cycle counts. At 0.909 ns the FEC latency of 41 cycles
is 37.3 ns and the replay latency of at most 5 cycles 4.5 ns, and the receive
path clears 106.25 Gb/s with more margin than at 1.0 GHz, because a
codeword of 17 cycles now takes 15.5 ns.

17.2  Port budgets of the partition
-----------------------------------

The partition's port budgets count from the mean clock arrival at its own
registers, and the tile's from the mean arrival at the top's registers. They
are derived again at 0.909 ns from the tile's limits, which keep their
delays in ps, from the top routes of release 1.1's tile, whose outline and
pins the grade keeps, and from the offset between the two levels' clocks.
The tile's clock tree reaches each partition's clock pin ahead of the top's
registers by about the partition's own insertion delay. On the grade's first
tile layout the partitions' registers were still clocked about 120 ps ahead
of the top's at global route, so a tile input that ends inside a partition
loses those 120 ps and a partition output that ends in the top gains them.

The budgets are listed below, as external delays at the partition's ports
(maximum; every minimum is 0).

===================================  ===========  ==========  ===========================================
Partition ports                      Release 1.1  Grade       Derivation at 0.909 ns
===================================  ===========  ==========  ===========================================
``pcs_*`` except ``pcs_tx_ready``    650 ps       600 ps      Tile 350 ps and 250 ps of top route (at
                                                              most 221 ps, port 7, on the first routed
                                                              tile of the grade)
``pcs_tx_ready``                     500 ps       580 ps      Tile 350 ps, 110 ps of buffered wire to
                                                              port 7 (73 ps there) and the 120 ps clock
                                                              offset
``xbi_*``, ``xbe_*``, ``csr_*``,     600 ps       560 ps      The top's clock-to-output and spine wire
``rst_n``
``crd_req``, ``crd_gnt``             600 ps       620 ps      The pool's arbitration between the port and
                                                              the top's register
``scan_in``, ``scan_out``            450 ps       420 ps      Tile 300 ps and 120 ps of top route
===================================  ===========  ==========  ===========================================

The partition keeps the rest of the period, less 30 ps of uncertainty, for
the path between its port and its edge register. ``pcs_tx_ready`` selects
about 200 transmit registers between the pulled slot and the next one
(section 7.2), so its path inside the partition is a buffer tree and one
multiplexer, and the budget holds it to 299 ps. In mode ``shift`` every data
port keeps 4.0 ns, as in release 1.1.

17.3  Clock tree latency and skew
---------------------------------

The derivation of section 17.2 assumes the clock trees listed below, at SS.
The partition's figures come from the grade's first partition layout, whose
timing was read by the sign-off command. The tile's offset comes from the
grade's first tile layout at global route.

==================================================  ==================
Figure                                              Assumed at SS
==================================================  ==================
Partition, mean arrival at its registers            250 ps
Partition, skew over the registers behind ports     at most 25 ps
Partition, clock tree path in its timing view       217 ps to 290 ps
Partition, skew over all registers                  at most 45 ps
Tile, partitions' registers ahead of the top's      about 120 ps
==================================================  ==================

No clock is skewed on purpose. The tree builder bounds the skew at both
levels (40 ps), and a useful skew would need a written reason here.

17.4  Margins inside the partition
----------------------------------

Flat timing across both levels reads the partition's hold 4 ps to 6 ps worse
than the partition's own sign-off, and setup within a few ps of it. The
partition is therefore repaired to 10 ps of hold and to 10 ps of setup on its
routed wires, and the tile to 6 ps of hold. The partition's slow timing view
gives a minimum period of 885 ps for its clock pin, 24 ps under the grade's
period.

17.5  Power and IR drop at 1.1 GHz
----------------------------------

Release 1.1 drew 97.6 mW per partition and 795.9 mW for the tile in the
sustained workload at 1.0 GHz, with static drops of 0.414% and 1.68%. At the
same activity per cycle the dynamic power grows with the clock by 10%, and
the leakage (1.5 mW per partition) does not. The estimate at 1.1 GHz is
therefore about 107 mW per partition and 875 mW for the tile. The drop
follows the current, so the estimate is about 0.46% in the partition against
its share of 0.6%, and about 1.85% in the top against 2.4%. The drop check
uses the fixed macro powers of section 13.3, which do not grow with the
clock, so the measured drops should lie below these estimates. The sign-off
runs of the grade measure both.
