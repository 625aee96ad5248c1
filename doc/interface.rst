Ludlamite-NNEQ interface
========================

Ludlamite-NNEQ equalizes one PAM4 receive lane. Every cycle of ``clk`` it can take a word of 36
signed 6-bit samples and, 14 cycles later in a continuous stream, it returns 36 pairs of 6-bit bit
LLRs to the FEC decoder. A configuration stream at ``fab_clk`` writes the weight store and the
registers, loads weight sets into the tiles and swaps them in. This document gives what is seen at
the ports and registers. The arithmetic of the network and the latency budget are in the plan
(Ludlamite-NNEQ plan, sections "Network arithmetic" and "Pipeline").

Ports
-----

Top level ``nneq``:

============================== ===== ====== ========= ===================================================
Port                           Dir   Width  Clock     Description
============================== ===== ====== ========= ===================================================
``clk``                        in    1                compute clock, 677.6 ps
``rst_n``                      in    1                compute reset, asynchronous, active low
``fab_clk``                    in    1                fabric clock, 2.0 ns, asynchronous to ``clk``
``fab_rst_n``                  in    1                fabric reset, asynchronous, active low
``smp_data``                   in    216    clk       sample i in bits 6i+5..6i, i = 0 earliest
``smp_valid``                  in    1      clk       ``smp_data`` holds a word
``fec_llr``                    out   432    clk       symbol i in bits 12i+11..12i
``fec_valid``                  out   1      clk       ``fec_llr`` holds a word
``cfg_in_tdata``               in    32     fab_clk   configuration packet beat
``cfg_in_tvalid``              in    1      fab_clk   AXI4-Stream valid
``cfg_in_tlast``               in    1      fab_clk   last beat of a packet
``cfg_in_tready``              out   1      fab_clk   AXI4-Stream ready
``cfg_out_tdata``              out   32     fab_clk   response packet beat
``cfg_out_tvalid``             out   1      fab_clk   AXI4-Stream valid
``cfg_out_tlast``              out   1      fab_clk   last beat of a response
``cfg_out_tready``             in    1      fab_clk   AXI4-Stream ready
``scan_en``                    in    1                scan shift enable, low in functional mode
``scan_in``                    in    8                scan chain inputs
``scan_out``                   out   8                scan chain outputs
============================== ===== ====== ========= ===================================================

Scan chain 0 holds the fabric-domain registers, chain 1 the compute-domain registers of the top, and
chain 2 + c runs through the chains of tiles 2c and 2c + 1 (c = 0..5). In functional mode
``scan_en`` is low and ``scan_in`` is ignored.

Hardened tile ``nneq_tile`` (twelve instances ``u_tile0`` to ``u_tile11``; tile k computes symbols
3k, 3k + 1 and 3k + 2):

============== ===== ===== ========================================================================
Port           Dir   Width Description
============== ===== ===== ========================================================================
``clk``        in    1     compute clock
``rst_n``      in    1     synchronous reset, active low, registered by the top
``win_data``   in    54    samples 3k-3 .. 3k+5 of the word, sample 3k-3+m in bits 6m+5..6m
``win_valid``  in    1     the window holds a word
``win_live``   in    1     a loaded weight set is active for the word
``win_bank``   in    1     the weight bank that the word uses
``wt_data``    in    16    weight beat
``wt_addr``    in    6     beat number 0..63 within the set
``wt_bank``    in    1     bank written by the beat
``wt_we``      in    1     the beat is valid
``map_out``    out   8     the tile's decision map
``pre_map``    in    8     the composed map of all earlier tiles of the word
``dec_state``  in    2     the last decision of the previous live word
``llr_out``    out   36    symbol 3k+j in bits 12j+11..12j
``scan_en``    in    1     scan shift enable
``scan_in``    in    2     tile scan chain inputs
``scan_out``   out   2     tile scan chain outputs
============== ===== ===== ========================================================================

A map is four 2-bit entries: entry p, in bits 2p+1..2p, is the decision that follows a previous
decision p. The identity map is 8'hE4.

Sample and FEC ports
--------------------

A word is taken on each rising edge of ``clk`` at which ``smp_valid`` is high. Cycles with
``smp_valid`` low are gaps and carry no symbols. Symbol i of a word is equalized from samples
i - 3 .. i + 3 of the stream, so symbols 33..35 need samples 0..2 of the next word, and a word is
processed only once the next word has arrived. Symbols 0..2 take samples 33..35 of the previous word,
or zeros for the first word after a compute reset.

``fec_valid`` is high for one cycle for each word that was processed with a loaded weight set
active (a live word), with the word's 36 LLR pairs on ``fec_llr``. A word that is not live produces no
output. In each pair the upper six bits are the LLR of the Gray code's first (most significant) bit
and the lower six that of the second bit. An LLR is positive where the bit is more likely 0.
``fec_llr`` is undefined while ``fec_valid`` is low.

Latency: in a continuous stream, a word taken at rising edge n appears on ``fec_llr`` after rising
edge n + 13, and is seen by a receiving register at edge n + 14 (14 cycles). A word followed by a gap
waits for the next word, so it leaves later by the length of the gap.

The decision of each symbol feeds the next one: the first symbol of a live word uses the last
decision of the previous live word, and the first live word after a compute reset starts from
decision 0. Words that are not live do not move this state.

Configuration packets
---------------------

Packets arrive on ``cfg_in`` as AXI4-Stream beats of 32 bits, with ``cfg_in_tlast`` on the last beat.
The first beat is the header. Every packet is answered with exactly one response packet on
``cfg_out``, and responses leave in the order in which the packets were received. Packets are
executed one at a time, in order: a packet starts only after the previous one has finished, so two
packets never act at once on the weight store, a bank or a register. An idle register block takes
a packet at the third rising edge of ``clk`` after the first ``fab_clk`` edge that follows the
packet's last beat.

Header fields:

============ ====================================================
Bits         Field
============ ====================================================
31..28       opcode
27..16       reserved, ignored
15..0        address (register number, store word, or set number)
============ ====================================================

================ ======= =================================== ================================ ===============================
Opcode           Value   Packet (beats)                      Action                           Response (beats)
================ ======= =================================== ================================ ===============================
``REG_WRITE``    1       header, data                        write register ``address``       status
``REG_READ``     2       header                              read register ``address``        status, data
``MEM_WRITE``    3       header, data 31..0, data 63..32     write store word ``address``     status
``MEM_READ``     4       header                              read store word ``address``      status, data 31..0, data 63..32
``LOAD``         5       header                              copy set ``address`` into the    status, once the copy is done
                                                             inactive bank
``SWAP``         6       header                              make the inactive bank active    status, once the swap is made
================ ======= =================================== ================================ ===============================

The response's first beat is the status beat:

============ ===================================================================
Bits         Field
============ ===================================================================
31..28       opcode of the packet (0 in a reset-error response)
27..24       0
23..16       status code
15..0        address of the packet (0 in a reset-error response)
============ ===================================================================

=========== ======= ============================================================================
Code        Value   Meaning
=========== ======= ============================================================================
OK          8'h00   done; read data follows for ``REG_READ`` and ``MEM_READ``
BAD_OPCODE  8'h01   the opcode is not in the table above
BAD_LENGTH  8'h02   the packet has more or fewer beats than its opcode takes
BAD_ADDRESS 8'h03   no such register, a write to a read-only register, a store word above 127,
                    or a set above 7
RESET       8'h04   the packet was cut or lost by a compute reset (see Resets)
=========== ======= ============================================================================

The checks are made in that order, and the first that fails gives the code. A packet with an error
code has no effect, and its response is the status beat alone, with ``cfg_out_tlast`` set. A
malformed packet is answered in its place in the order, after every earlier packet's response.
``cfg_in_tdata`` bits of a packet past its last expected beat are not read.

Registers
---------

====== ========== ====== ======================================================================================
Number Name       Access Contents
====== ========== ====== ======================================================================================
0      ID         RO     32'h4E4E_4551
1      STATUS     RO     see below
2      SCRATCH    RW     32 bits, read back as written
3      MON_CTRL   RW     bits 5..0 THRESHOLD of the link monitor, others read 0; every write starts a window
4      MON_WORDS  RW     bits 23..0, the window's length in live words, others read 0
5      MON_LEVEL0 RO     symbols at level 0 in the window
6      MON_LEVEL1 RO     symbols at level 1 in the window
7      MON_LEVEL2 RO     symbols at level 2 in the window
8      MON_LEVEL3 RO     symbols at level 3 in the window
9      MON_LOW    RO     low-margin symbols in the window
====== ========== ====== ======================================================================================

======= ======== ==============================================
Bits    Field    STATUS contents
======= ======== ==============================================
0       ACTIVE   the active bank
1       LOADED0  bank 0 holds a loaded set
2       LOADED1  bank 1 holds a loaded set
6..4    SET0     set last loaded into bank 0
10..8   SET1     set last loaded into bank 1
12      MON_BUSY the link monitor's window is counting
13      MON_DONE the link monitor's last window has ended
19..16  HIDDEN   hidden units implemented per copy
others           0
======= ======== ==============================================

A compute reset clears ACTIVE, LOADED0, LOADED1, SET0, SET1, SCRATCH, MON_BUSY, MON_DONE and
registers 3 to 9. HIDDEN is the number of hidden units that the tiles implement. A write to register
0, 1 or 5 to 9, and any access to register 10 or above, is answered with BAD_ADDRESS. Registers 3 to
9 belong to the link monitor (see Link monitor below); a ``REG_READ`` of registers 5 to 9 waits for
the monitor's snapshot, and a ``REG_WRITE`` of MON_CTRL waits for the window to start.

Weight store and weight sets
----------------------------

The weight store holds 128 words of 64 bits, without reset. It holds eight weight sets: set s
occupies words 16s .. 16s + 15. ``MEM_WRITE`` and ``MEM_READ`` reach any word, whichever set is
loaded. The set format has eight hidden-unit slots; the tiles implement the first HIDDEN of them
and ignore the others. Fields are two's complement, least significant bit at the lowest bit number.

=========== ============== ========================================================================
Word        Bits           Field
=========== ============== ========================================================================
h (0..7)    4j+3 .. 4j     ``w1[h][j]``, 4-bit weight of sample j of the window (j = 0..6)
h (0..7)    31 .. 28       unused
h (0..7)    39 .. 32       ``b1[h]``, 8-bit bias
h (0..7)    47 .. 40       unused
h (0..7)    48+4k+3..48+4k ``w2[k][h]``, 4-bit weight of unit h in logit k (k = 0..3)
8           8k+7 .. 8k     ``b2[k]``, 8-bit bias of logit k (k = 0..3)
8           35 .. 32       ``shift``, unsigned 0..15
8           63 .. 36       unused
9           8m+5 .. 8m     ``dfe[p][k]`` with m = 4p + k, for p = 0, 1, 6-bit term
10          8m+5 .. 8m     ``dfe[p][k]`` with m = 4(p-2) + k, for p = 2, 3
9, 10       8m+7 .. 8m+6   unused
11 .. 15                   unused
=========== ============== ========================================================================

Window sample j is the sample at symbol offset j - 3, so ``w1[h][3]`` weights the symbol's own
sample. ``dfe[p][k]`` is added to logit k when the previous decision is p.

Loads and swaps
---------------

Each tile holds two banks of weights. One bank is active; the other can be loaded. Each word takes
the active bank's number and whether that bank holds a loaded set (the word is then live) when it
enters the tiles, and every stage of the tiles uses the bank that the word was given. A swap therefore
takes effect between two words, for the whole word, in every tile.

``LOAD s`` first waits until 16 cycles of ``clk`` have passed since the last swap, so that every word
that uses the inactive bank has left the tiles. It then clears the LOADED bit of the inactive bank,
reads words 16s .. 16s + 15 of the store and sends them as 64 beats of 16 bits to every tile (beat b
holds bits 16(b mod 4)+15 .. 16(b mod 4) of word 16s + b/4). When the last beat is written it sets
the LOADED bit and the SET field of the inactive bank, and answers OK. A load takes about 100 cycles
of ``clk``. The store word that a load reads is the one written by the last ``MEM_WRITE`` before
the ``LOAD`` packet.

``SWAP`` toggles ACTIVE and answers OK. The next word that enters the tiles uses the new bank. A swap
to a bank that holds no loaded set is allowed: the words that follow are not live and produce no
output, and the decision state stays where it was.

Link monitor
------------

The link monitor counts, over a window of live words, the levels of the symbols that ``fec_llr``
carries and the symbols of low margin, for bring-up and field diagnostics of the lane. It reads only
what the FEC port carries, and has no effect on it.

Symbols. Each of a live word's 36 LLR pairs is one symbol. Each of its two bits is read as 1 where
the bit's LLR is negative, and as 0 where it is positive or zero. The two bits, the first (upper
LLR) and the second (lower LLR), give the level by the Gray map: 00 is level 0, 01 level 1, 11
level 2 and 10 level 3. A symbol is low-margin where the magnitude of either of its LLRs is at most
THRESHOLD; an LLR of -32 has the magnitude 32. With THRESHOLD 0 only an LLR of zero is low-margin,
and with THRESHOLD 32 or more every symbol is.

Windows. Offsets count rising edges of ``clk`` from edge x, the edge at which the register block
begins to execute the packet. A word is "on the port from edge e" when ``fec_valid`` is high after
edge e with the word on ``fec_llr`` (a receiving register takes it at edge e + 1). A counted word
lands in the counts at edge e + 4.

- A ``REG_WRITE`` of MON_CTRL at edge x sets THRESHOLD at edge x + 1, clears MON_DONE and sets
  MON_BUSY at edge x + 2, and clears the five counts at edge x + 3. The window then takes the first
  MON_WORDS live words on the port from edge x + 12 or later. The write's response follows once the window has
  started (the register block waits 13 cycles). A window whose last word lands at edge e + 4 ends there: MON_BUSY falls and
  MON_DONE rises at that edge, and the counts hold until the next start.
- MON_WORDS of 0: the window takes no word and ends at edge x + 16, as if a word on the port from
  edge x + 12 had been its last; the counts read 0.
- MON_WORDS is read at the start. A write to MON_WORDS during a window changes the register at
  edge x + 1 and the length of the next window only.
- A write to MON_CTRL during a window abandons that window, with no MON_DONE, and starts a new one as
  above. A word of any earlier window that is still in the count pipeline is dropped: it is never
  counted in the new window.
- Words that are not live are not counted and do not end a window: after a swap to a bank that holds
  no loaded set the window waits, with MON_BUSY high, until live words come again.
- A ``REG_READ`` of STATUS at edge x returns MON_BUSY and MON_DONE as they stand after edge x, so
  MON_DONE reads 1 when the window's last word landed at edge x or earlier.
- A ``REG_READ`` of MON_LEVEL0 to MON_LOW at edge x returns the count as it stands after edge x + 11:
  the words that landed at edge x + 11 or earlier. The register block waits 44 cycles for it. A read
  during a window therefore returns the count as of one word boundary, and a count read after a
  STATUS read that returned MON_DONE = 1, with no start between them, returns the final count.
- A ``REG_READ`` of MON_CTRL or MON_WORDS returns the register as it stands after edge x, bits above
  the field reading 0.
- A count never exceeds 36 x (2^24 - 1) < 2^30, so no count wraps; bits 31 and 30 read 0.
- Registers 10 and above answer BAD_ADDRESS, as does a write to registers 5 to 9; neither has any
  effect on the monitor.

Resets. A compute reset clears THRESHOLD, MON_WORDS, the counts, MON_BUSY and MON_DONE, and
abandons a window in progress; the first access after the compute domain leaves reset finds the
monitor idle with all registers 0. A fabric reset touches none of them: a window goes on counting,
and a packet that the register block has already taken is finished, so that a MON_CTRL write
starts its window, while its response is dropped as for every packet.

The workload of the bench's ``workload`` run leaves the monitor idle, so the macro's power figure
in that run is the power with the monitor idle. The counting mode's power and the monitor's
structure are given in the Ludlamite-NNEQ plan, section "Link monitor".

Resets
------

``rst_n`` resets the compute domain and ``fab_rst_n`` the fabric domain. Each is synchronized in its
own domain and also passed to the other, so that the two crossing FIFOs are emptied on both sides
and neither side leaves reset before the other has seen the reset. Each reset must be held low for
at least 4 cycles of its own clock, and both must be applied after power-up. The handshake between
the domains then completes inside the block, and ``cfg_in_tready`` stays low until it has.

The compute domain leaves reset on the second rising edge of ``clk`` after ``rst_n`` rises. A word
taken at the third rising edge or later is processed; words presented earlier, and while ``rst_n``
is low, are ignored. ``fec_valid`` is low from the third rising edge after ``rst_n`` falls until the
first live word after the reset comes out. Words due on the port after the first and second rising
edges after the fall still come out. In the same way the fabric domain enters reset on the
second rising edge of ``fab_clk`` after ``fab_rst_n`` falls.

Every count of edges and every time in this section holds at the rated periods (``clk`` 677.6 or
640.0 ps, ``fab_clk`` 2.0 ns) and assumes that each synchronizer settles at once.
A synchronizer that resolves late adds one edge of its own clock for each crossing on the way.

Compute reset alone (``rst_n``):

- the stream pipeline is emptied, the sample history is zero and the decision state is 0;
- ACTIVE, LOADED0, LOADED1, SET0, SET1 and SCRATCH are cleared, so no word is live until a set is
  loaded and swapped in; the weight store is kept, and so are the bank contents except where a load
  was in progress;
- both FIFOs are emptied, and ``cfg_in_tready`` is low from at most 4 rising edges of ``fab_clk``
  after ``rst_n`` falls until the handshake has completed, at most 12 rising edges of ``fab_clk``
  after ``rst_n`` rises;
- a response starts when its status beat first shows on ``cfg_out`` with ``cfg_out_tvalid`` high.
  A response that has started by the ``fab_clk`` edge at which the reset takes ``cfg_in_tready`` low
  is finished, beat for beat, through its own ``cfg_out_tlast``;
- every other packet that was received through its last beat and not yet answered gets a RESET
  response, in order, after the response in progress;
- a packet whose header was taken before ``cfg_in_tready`` fell for the reset and whose last beat is
  taken after the handshake is cut: its remaining beats are taken and dropped through its last beat,
  it has no effect, and it gets exactly one RESET response, in its place in the order;
- a packet answered with RESET has taken effect in full or not at all, never in part: one that had
  been executed (a store write, a load, a swap) has taken effect, one still waiting in the FIFO has
  not, and a cut packet never has;
- while 16 packets are waiting for their responses to start, ``cfg_in_tready`` stays low. With
  ``cfg_out`` stalled, 10 packets can wait, and after a compute reset up to 16.

Fabric reset alone (``fab_rst_n``):

``fab_rst_n`` is also the reset of both configuration streams (ARESETn in AXI4-Stream), so the host
holds ``cfg_in_tvalid`` low while it is low.

- the packet parser and the response sender are cleared, ``cfg_out_tvalid`` and ``cfg_in_tready``
  are low from the second rising edge of ``fab_clk`` after ``fab_rst_n`` falls, and a response in
  progress is dropped;
- both FIFOs are emptied; packets waiting in the command FIFO are dropped with no effect;
- at most 8 ns after ``fab_rst_n`` falls the register block stops taking packets from the command
  FIFO; a packet it has already taken is finished, so its effect lands, and its response is
  discarded; no response to a packet from before the reset appears after it;
- registers, banks, the store and the stream are not touched;
- ``cfg_in_tready`` stays low until the compute domain has acknowledged the reset, at most 200 ns
  after ``fab_rst_n`` rises (a load in progress is the longest wait).

Both resets together do both of the above. No RESET responses are sent after a fabric reset, since
the fabric side has forgotten every packet.
