Design review
=============

Before design work the plan was checked against the requirements alone, by working concrete cases
through it. Each finding below is such a case that was shown to fail, with the fix now in the design
and the test or run that covers it. A second round on the plan added cases C1 to C3. A test
named here is a run of the top testbench (``+test=NAME``). A run is a flow or sign-off step whose
record is in runs/.

==== ======== ============================================ ============================================ ==================================
Id   Severity Failing case                                 Fix                                          Test or run
==== ======== ============================================ ============================================ ==================================
R1   serious  With bank 0 never loaded, the first word's   Each word carries a live bit from its        ``swaps`` (stream from reset,
              map is unknown and moves ``dec_last``, so    release. ``dec_last`` moves only for live    first set swapped in mid-stream),
              symbol 0 after the first swap uses a wrong   words and is 0 until the first, and          ``rst_compute``
              decision.                                    ``fec_valid`` is valid and live.
R2   serious  A word parked in the hold register during a  The bank tag and live bit are assigned at    ``swaps`` (gap, swap, reload of
              gap keeps the old tag, so a reload of the    release into the window register, so old-tag the old bank, resume)
              old bank either waits for ever or corrupts   words drain in a fixed 16 cycles.
              that word.
R3   serious  A reset of one domain alone leaves the other Each reset reaches both domains. Either one  ``rst_compute``, ``rst_fabric``,
              FIFO side's pointers, so stale commands run  empties both sides of both FIFOs with a      ``rst_both``, ``rst_sweep``
              again and phantom responses appear.          request and acknowledge handshake.
R4   serious  Packets in flight at a compute reset are     ``cfg_in_tready`` is low while the compute   ``rst_compute``
              never answered, and new packets are taken    domain is in reset, and every accepted,
              while the register block is in reset.        unanswered packet gets a RESET response.
R5   serious  The first pipeline allocation misses the     Three hidden, two logit and two hypothesis   placed timing of both levels
              period at SS (logits about 978 ps against    stages, using 14 of 15 edges.                (runs/)
              597 ps).
R6   serious  At the first outline the top region is 46%   A 16-bit weight bus. Spine and column are    first placement: utilization by
              full, and a spine thin enough for 64% cannot sized from the east-west track count and the region and spine congestion
              carry the east-west nets.                    SRAM, the rest from measured areas.          (runs/)
R7   minor    The rounding add overflows 12 bits (1919 +   The rounding is done on the doubled sum      ``cases`` (tests/cases, shifts 9
              256 at shift 9 gives 0 instead of 4).        shifted right, which equals a 13-bit add     and 10)
                                                           and cannot overflow.
R8   minor    Hidden units beyond ``HIDDEN`` are silently  The set format keeps eight slots, slots from ``swaps`` and ``cases`` (a set
              dropped, so an eight-unit model disagrees.   ``HIDDEN`` up are ignored by definition, the with weights in unused slots)
                                                           model takes ``HIDDEN`` and STATUS reports
                                                           it.
R9   minor    The prefix path and the word-wrap samples    Budgeted by name, with the prefix and        flat timing at SS and FF (runs/)
              span the whole width in one cycle,           ``dec_last`` registers at mid-spine and the
              unbudgeted.                                  history beside tile 0.
R10  minor    Synthesis merges the replicated ``dec_last`` The synthesis script keeps them by name.     the synthesized netlist holds
              registers.                                                                                every copy
R11  minor    An error response overtakes an earlier       Malformed packets pass through the command   ``config`` (a bad packet right
              answer.                                      FIFO as error tokens.                        after a load)
R12  minor    The IR split leaves the top too little.      0.5% in a tile and 2.5% at the top.          sign-off ir at both levels
R13  minor    The ungated SRAM draws 3.97 mW, over the 3   The SRAM clock is gated, enabled only for    sign-off power report
              mW counted.                                  accesses and loader reads.
C1   serious  After a fabric reset alone, the register     The register block finishes its command and  ``rst_fabric``
              block's finished response to a forgotten     drops the response before it acknowledges
              read is pushed after the reset and answers   the fabric reset.
              the next read.
C2   serious  A compute reset alone withdraws a response   The response sender in the fabric domain     ``rst_compute``
              beat on ``cfg_out`` and joins two response   holds the whole response and finishes it
              packets.                                     through its own last beat.
C3   minor    The outcome of a packet cut by a compute     The cut packet is dropped through its last   ``rst_compute``
              reset is left open, and the two sides may    beat and gets exactly one RESET response.
              answer it twice.
==== ======== ============================================ ============================================ ==================================
