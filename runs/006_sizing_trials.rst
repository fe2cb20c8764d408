.. ---------------------------------------------------------------
.. 006_sizing_trials.rst  Synthesis at every CHIEN_POSITIONS
.. ---------------------------------------------------------------

====================================
Sizing trials of CHIEN_POSITIONS
====================================

1 What ran
==========

Once the RTL built every P from 11 to 16, ``make size-trials`` synthesized
the partition at each P on its own copy of the RTL with that value of
``llr_params.vh``, counted its cells by unit and proved each netlist equal
to its RTL. All six proofs passed (EQUIVALENT). The first attempt placed
only the parameter file ahead of ``rtl/`` on the include path and gave six
identical netlists of P = 16, because synthesis finds an include beside
the file that names it first. The rule now copies the whole RTL.

2 Cells by P
============

The counts below come from the trial netlists, before scan and layout.

============================  ======  ======  ======  ======  ======  ======
P                             11      12      13      14      15      16
============================  ======  ======  ======  ======  ======  ======
Chien and Forney bank         8,820   9,504   10,436  11,162  11,840  12,576
Gearbox                       1,454   677     1,598   1,095   1,593   0
Transmit framer               1,374   1,377   1,373   1,384   1,372   1,345
Partition                     40,386  40,206  42,369  42,776  43,406  42,561
============================  ======  ======  ======  ======  ======  ======

The gearbox's rotation costs 700 to 1,600 cells, so the whole saving is at
most 2,355 cells (5.5%, at P = 12) against the planned 26,000.

The cells by unit at P = 16, the chosen value, are listed below.

::

    unit                                  cells    regs  icg macros    LVT    RVT   SLVT  SLVT%
    llr_egress_queue                       3153    1267    9      0    287   2827     39    1.2
    llr_tx_framer                          1345      37    0      0    327    992     26    1.9
    llr_ack_unit                           2249     454    0      0    500   1693     56    2.5
    llr_replay_store                       5408    1362    7      8    817   4518     73    1.3
    llr_port_csr                           1554     401    0      0    326   1138     90    5.8
    llr_decoder                           27756    2458    0      3   5386  21391    979    3.5
      llr_syndrome                         4733     304    0      0    997   3450    286    6.0
      llr_keyeq                            9401     785    0      0   1382   7893    126    1.3
      llr_chien                           12576    1032    0      0   2837   9295    444    3.5
      llr_delay_line                        687     170    0      3     96    584      7    1.0
      llr_decoder (own logic)               359     167    0      0     74    169    116   32.3
    llr_xbi_out                             335     142    1      0     95     56    184   54.9
    llr_port (own logic)                    761     295    0      0    223    380    158   20.8
    total                                 42561    6416   17     11   7961  32995   1605    3.8

3 Targets at each P
===================

The FEC latency and the rate follow from the timing of the specification,
section 3.2, which the decoder unit bench checks cycle by cycle at every P
(``make decoder-unit CHIEN_POSITIONS=N``, 300 codewords each, all passing).
The worst replay latency is that of section 10.2, max(4, I - 14), from the
framer's sof spacing when the PCS pulls every cycle and takes its idle
cycle as slot 0 turns valid. It was derived by the RTL's author and by two
reviews of the changed specification, which found it independently; the
level benches had not yet been run at P below 16 when P was chosen.

=========================  ======  ======  ======  ======  ======  ======
P                          11      12      13      14      15      16
=========================  ======  ======  ======  ======  ======  ======
FEC latency, tile (44)     43      43      43      43      43      42
Worst replay latency (5)   11      9       7       6       5       4
Decoder rate (106.25)      108.80  118.26  129.52  136.00  143.16  160.00
=========================  ======  ======  ======  ======  ======  ======

4 Choice
========

P = 11 misses the replay latency. Stepping up one value at a time, the
limit is first met at P = 15, whose partition is 845 cells larger than at
P = 16. P therefore stays at 16, and the slot and the outline do not
change. The RTL is frozen again at 6412bdc, the commit that made every P
build. At P = 16 the synthesized partition has the same 42,561 cells as
before; its netlist differs only in the names of the gearbox's wiring and
the Chien search's renamed output, so both levels were laid out again.
