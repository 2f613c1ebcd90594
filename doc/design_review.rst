Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and
the plan. They worked concrete cases through it and reported faults with a failing case.
A second round on the plan added the cases R1 to R6. Every fix below is in the plan and
the interface specification. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A two-beat frame's CRC verdict (cycle 6) came before S2 (cycle 7), so a bad frame
       extended its session unflagged and its lock was never cleared.
     - serious
     - One frame-end event E = max(S2, last beat + 5) applies length, verdict,
       End_Sequence and size. The lock runs from S1 to E.
     - bench ``crc``, ``closes``
   * - DR-2
     - A timeout in the cycle of the next frame's S1 let S2 extend a closed entry.
     - serious
     - Lock at S1, aging and install closes of a locked entry wait for E, S2 extends only
       an open entry that is not closing (assertion in ``lro_session``).
     - bench ``closes``, ``ordering``
   * - DR-3
     - A single frame closed behind an open session waited for that session's end.
     - serious
     - Descriptors leave in closing-event order through a common delay point.
     - bench ``ordering``, ``workload``
   * - DR-4
     - A reinstall during traffic made one descriptor span two buffers.
     - serious
     - Install generation in the tag word and the session compare. Install closes of a
       locked entry wait for E.
     - bench ``install``, protocol model
   * - DR-5
     - The table was unknown after reset, a cut install was taken as a header, and the
       kit's OR-write models never cleared valid.
     - serious
     - Own plain-write macro models, a 256-cycle tag clear with ``xi_ready`` low,
       ``xi_first`` framing with cut messages dropped and counted, a sticky reset bit.
     - bench ``resets``, four-state simulation
   * - DR-6
     - The CRC left out the fill bytes, so frames with fill failed.
     - moderate
     - The CRC ends at the byte before the CRC field, from TKEEP.
     - bench ``crc``
   * - DR-7
     - S2 with a 40:1 select, check and write-back came to 886 ps.
     - serious
     - Per-entry compare in S1 and per-entry decision in S2. The select builds descriptors
       only.
     - placed timing at SS (runs 007 to 009), sign-off run 010
   * - DR-8
     - The outline estimate left out halos and most session flops.
     - moderate
     - Estimate of 267 x 178 um with 2 um halos, outline from the first placed netlist.
     - floorplan check
   * - DR-9
     - Way select, r - resume and a 64-bit add did not fit cycle 6.
     - moderate
     - Way select in cycle 5, carry-save forms in cycle 6.
     - placed timing at SS
   * - DR-10
     - Frames of one exchange one cycle apart both allocated an entry.
     - moderate
     - Such a frame breaks the interface contract, passes unplaced and is counted.
     - bench ``contract``
   * - R1
     - An idle session times out at cycle 3 while a two-beat End_Sequence frame of the same
       exchange (cycles 0 and 1) opens a new one. Written at closing time + 7, the new
       descriptor (8) left before the old (10).
     - serious
     - Timeout and install closes are ordered by the cycle in which they change the table.
     - bench ``ordering``, protocol model
   * - R2
     - A timeout acting in the cycle of a matching frame's S1 left the frame in no
       descriptor and a closed entry locked.
     - serious
     - Closes are registered one cycle before they act, S1 ignores an acting entry, and a
       lock set in between defers the close.
     - bench ``closes``, ``protocol``, protocol model
   * - R3
     - A remove closed a session before a frame that had read the old entry opened it
       again, and a reinstall in another way with an equal generation then extended it.
     - serious
     - Way and generation are compared, and the install close acts three cycles after the
       SRAM write, where it also finds a session that such a frame opened.
     - bench ``install``, protocol model
   * - R4
     - Payload kept going to a removed buffer for 44 cycles with no bound given.
     - moderate
     - No byte past the 2112th of a data field is placed, so old placement ends within 64
       cycles of the handshake, which the interface specification states.
     - bench ``install``, ``overrun``
   * - R5
     - Timeouts, breaks and frame ends together came to 1.5 closes per cycle against one
       write per cycle.
     - moderate
     - At most one timeout or install close acts per cycle, and it is held back while a
       frame's descriptor takes the ordering unit's one write of that cycle.
     - bench ``ordering``, assertion in ``lro_session``
   * - R6
     - An asynchronous reset assertion reached synchronous-reset flops inside their setup
       window.
     - moderate
     - Two more flops without asynchronous clear after each reset synchronizer.
     - bench ``resets``, crossings check

Release 1.1
-----------

The release 1.1 change (FC-NVMe data frames as candidates, taken as a metal-only ECO) was reviewed
in the same way, from the requirements, the plan and the interface specification. Going through
all 256 TYPE values showed that "0x08 or 0x28" and "0x08 with bit 5 read as zero" accept the same
two values, so the tied pins carry the 1.1 rule exactly. No serious fault was found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1.1-1
     - The sentences on matching across the two types and on counters were not limited to
       release 1.1, so a 1.0 frame with TYPE 0x28 on an installed key could be read as a
       candidate that extends an FCP session.
     - minor
     - The interface specification gives each release's outcome for such a frame.
     - bench ``nvme`` on release 1.0 (``make nvme-tests-on-1.0``)
   * - DR-1.1-2
     - The plan's "one more compare, ORed into the flag" could be read as making every TYPE
       0x28 frame a candidate, whatever its R_CTL, and did not say that the tied pins carry
       the inverse of TYPE bit 5.
     - minor
     - The plan states that only the TYPE term changes, how the bit reaches the flag and why
       the pins are tied high, and names the equivalence proof.
     - ``make nvme-equivalence``, sign-off ``equiv`` and ``rtl``
   * - DR-1.1-3
     - ``ID`` reads the same in both releases, so software cannot tell a 1.0 part, on which
       FC-NVMe exchanges take table ways and are never placed.
     - minor
     - No register may be added; the specification and the integration notes say that the
       release comes from the part's hand-off database.
     - integration notes, section Release 1.1
   * - DR-1.1-4
     - A stray frame of the other type on an installed key is placed in that exchange's
       buffer in 1.1, where 1.0 passed it unplaced.
     - none
     - TYPE is not kept with an exchange and no state may be added; the behaviour is stated
       in the specification and the integration notes.
     - bench ``nvme`` (one key with both types)
