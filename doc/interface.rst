Arranmore-ACQ interface
=======================

This page is the contract at the pins and registers of ``acq_top``. It is written so that a testbench
can check the block from the outside alone. Widths are in bits, times in ``clk`` cycles unless stated.

Clocks and resets
-----------------

=========== ====== =============================================================================
port        edge   use
=========== ====== =============================================================================
``clk``     south  core clock, 137 MHz (7.299 ns)
``rst_n``   south  core reset, active low, asserted asynchronously, released through a synchronizer
``pclk``    north  APB clock, 50 MHz (20 ns), asynchronous to ``clk``
``presetn`` north  APB reset, active low, asserted asynchronously, released through a synchronizer
=========== ====== =============================================================================

In scan shift (``test_mode`` high, ``scan_en`` high) both clock pins run at 20 MHz and the reset
synchronizers pass the reset pins straight through.

Ports
-----

All ports except the APB ones are sampled and driven on the rising edge of ``clk``. The APB ports belong to
``pclk``. Every output is driven from a register.

==================== ===== ===== ================================================================
port                 dir   width meaning
==================== ===== ===== ================================================================
``fe_valid``         in    1     a sample is present on the six sample buses
``fe_sum_i/q``       in    8     sum channel, signed
``fe_az_i/q``        in    8     azimuth difference channel, signed
``fe_el_i/q``        in    8     elevation difference channel, signed
``fe_nco_valid``     out   1     one-cycle pulse: ``fe_nco_freq`` holds a new Doppler word
``fe_nco_freq``      out   24    Doppler NCO word, signed, held between pulses
``fe_agc_valid``     out   1     one-cycle pulse: ``fe_agc_gain`` holds a new gain
``fe_agc_gain``      out   6     AGC gain step, unsigned, held between pulses
``dm_valid``         out   1     handoff to the demodulator is offered
``dm_ready``         in    1     the demodulator accepts the handoff
``dm_code_phase``    out   14    received code phase in half chips (see below)
``dm_doppler``       out   24    NCO word of the detected bin
``dm_cn0``           out   8     C/N0 estimate, 0.25 dB units
``gc_valid``         out   1     pointing error is offered to the gimbal controller
``gc_ready``         in    1     the gimbal controller accepts it
``gc_az_error``      out   16    azimuth pointing error, signed Q1.15
``gc_el_error``      out   16    elevation pointing error, signed Q1.15
``gc_quality``       out   8     peak-to-mean ratio, log2 with 4 fractional bits
``apb_psel``         in    1     APB3 select
``apb_penable``      in    1     APB3 enable
``apb_pwrite``       in    1     APB3 direction, 1 for a write
``apb_paddr``        in    13    byte address, bits 1:0 ignored
``apb_pwdata``       in    32    write data
``apb_prdata``       out   32    read data, valid with ``apb_pready``
``apb_pready``       out   1     the access completes in this cycle
``apb_pslverr``      out   1     the access failed, valid with ``apb_pready``
``scan_en``          in    1     scan shift enable
``test_mode``        in    1     test mode, resets bypass their synchronizers
``scan_in``          in    9     chain inputs, eight on ``clk`` and bit 8 on ``pclk``
``scan_out``         out   9     chain outputs
==================== ===== ===== ================================================================

Handshakes
~~~~~~~~~~

``dm_*`` and ``gc_*`` follow the usual valid/ready rule. A transfer happens on a rising edge where valid and
ready are both high. Valid never waits for ready, and once raised, valid and the payload stay unchanged until
the transfer. Valid is low throughout a core reset and in the cycle after it, and ready is ignored then.

The two outputs of one detection are independent: either may be accepted first.

APB accesses complete with ``apb_pready`` high for one cycle. Every access crosses to the core, so counted
from its setup cycle to the cycle with ``apb_pready``, inclusive, a register access takes 8 ``pclk`` cycles
and a memory window access 9 or 10, depending on the phase of the two clocks (RTL). An access that follows
another at once can take one cycle more, because it waits for the acknowledge of the one before to fall.
So no access takes more than 11 cycles, except the first access after a reset, which can take up to 14
cycles when it starts just as the core leaves reset after ``rst_n`` and up to 19 after ``presetn`` (see
Resets). ``apb_pready`` is low while ``presetn`` is asserted, so no access is accepted by logic in reset.

Sample numbering and code phase
-------------------------------

Every sample offered with ``fe_valid`` high gets a number, counted from 0 for the first valid sample after
``rst_n`` is released, modulo 16,384. The block counts the same numbers internally.

The code memory holds the 8,192 chips of the partner code, chip ``c`` in bit ``c mod 32`` of word ``c / 32``,
with 1 meaning -1 and 0 meaning +1. A received signal has code phase ``p`` when the sample numbered ``t``
carries chip ``((t + p) mod 16384) / 2`` (integer division). So the phase is counted in half chips and
increases as the received code runs later.

Hypothesis ``h`` (0 to 255) of a search tests the phase ``(code_start + h) mod 16384``.

``dm_code_phase`` is the received code phase advanced to the first cycle of ``dm_valid``. If ``s`` is the number
that the next valid sample at the ``fe_`` pins carries in the cycle where ``dm_valid`` rises, then
``dm_code_phase = (code_start + peak_index + s) mod 16384``. The value is held during a stall, and the
demodulator counts samples from the rising edge of ``dm_valid``. The rule is exact when ``fe_valid`` was high
in the three cycles before ``dm_valid`` rises. Each sample missing in those cycles leaves the value one half
chip ahead, because the count is taken from the registered inputs at the west edge.

Doppler NCO word
~~~~~~~~~~~~~~~~

``fe_nco_freq`` is a signed frequency in units of 137 MHz / 2^24 (8.166 Hz). Bin ``b`` of a sweep uses
``doppler_start + b * doppler_step``, modulo 2^24.

Register map
------------

All registers are 32 bits wide, at word addresses. Fields not listed read 0 and ignore writes. Writable
settings take effect at the next acquisition command, because the command copies them into working
registers. A read always returns the value last written.

====== ================== === ====================================================================================== ==========
offset name               acc fields                                                                                 reset
====== ================== === ====================================================================================== ==========
0x000  ``CONTROL``        W   0 ``start``, 1 ``abort`` (write 1, reads 0)                                            0
0x004  ``STATUS``         R   see below                                                                              0
0x008  ``CAL_AZ``         RW  9:0 real, 25:16 imaginary, signed, 256 is unity                                        0x00000100
0x00C  ``CAL_EL``         RW  as ``CAL_AZ``                                                                          0x00000100
0x010  ``SHIFTS``         RW  3:0 ``coh_shift``, 12:8 ``nc_shift``                                                   0
0x014  ``COUNTS``         RW  7:0 ``coh_count``, 15:8 ``nc_count``, 23:16 ``bin_count``                              0x00010101
0x018  ``THRESHOLD``      RW  7:0 ``threshold``, unsigned with 4 fractional bits                                     0x80
0x01C  ``NOISE_FLOOR``    RW  31:0 ``noise_floor``                                                                   1
0x020  ``DOPPLER_START``  RW  23:0 ``doppler_start``, signed                                                         0
0x024  ``DOPPLER_STEP``   RW  23:0 ``doppler_step``, signed                                                          0
0x028  ``SETTLE``         RW  15:0 ``settle`` cycles                                                                 16
0x02C  ``AGC``            RW  5:0 ``agc_gain``, 13:8 ``agc_rounds``, 23:16 ``clip_low``, 31:24 ``clip_high``         0x20100020
0x030  ``CODE_START``     RW  13:0 ``code_start``                                                                    0
0x034  ``LFSR_SEED``      RW  15:0 ``lfsr_seed``                                                                     0xACE1
0x038  ``CN0_BIAS``       RW  7:0 ``cn0_bias``, unsigned                                                             0
0x040  ``RESULT_PHASE``   R   13:0 last ``dm_code_phase`` offered                                                    0
0x044  ``RESULT_DOPPLER`` R   23:0 last ``dm_doppler`` offered                                                       0
0x048  ``RESULT_QUALITY`` R   7:0 last ``gc_quality``, 15:8 last ``dm_cn0``                                          0
0x04C  ``RESULT_ERRORS``  R   15:0 last ``gc_az_error``, 31:16 last ``gc_el_error``                                  0
0x050  ``PEAK``           R   31:0 peak of the last dwell                                                            0
0x054  ``PEAK_INDEX``     R   7:0 its hypothesis, 15:8 its bin                                                       0
0x058  ``NOISE_MEAN``     R   31:0 running noise mean                                                                0
0x05C  ``AGC_STATE``      R   5:0 gain now sent, 16:8 clip count of the last round                                   0
0x060  ``CAPTURE_INFO``   R   13:0 first sample number of the last capture, 31:16 captures since reset (wraps)       0
0x064  ``SEARCH_INFO``    R   13:0 sample number at the start of the last search, 31:16 searches since reset (wraps) 0
0x068  ``IDENT``          R   7:0 ``LAGS``, 31:8 0x414351                                                            0x41435120
0x07C  ``REVISION``       R   7:0 revision code, 7:4 full-layer stepping, 3:0 metal revision of the stepping         0x10
====== ================== === ====================================================================================== ==========

A count of 0 in ``COUNTS`` acts as 1. ``CAPTURE_INFO`` is updated at the first sample of every capture,
AGC rounds included, so a capture that an abort cuts short is counted. The ``IDENT`` reset value shown is
for ``LAGS`` = 32. ``REVISION`` is fixed in the layout, so no reset changes it. The value shown is the
base's, and the codes of the other revisions are given under Revisions.

``STATUS`` bits:

===== ==================== =======================================================================
bit   name                 meaning
===== ==================== =======================================================================
0     ``busy``             an acquisition runs, or its handoff or pointing result waits for ready
1     ``found``            the last acquisition ended with a detection
2     ``not_found``        the last acquisition swept every bin, and its confirmation failed or no bin qualified
3     ``aborted``          the last acquisition was aborted
4     ``handoff_pending``  ``dm_valid`` is high
5     ``pointing_pending`` ``gc_valid`` is high
6     ``refused``          a ``start`` arrived while ``busy``; cleared by the next accepted ``start``
7     ``agc_settled``      the AGC of the last acquisition settled before ``agc_rounds`` ran out
15:8  ``bin``              bin of the dwell now running, or of the last dwell, and 0 from an accepted
                           ``start`` until the first dwell
===== ==================== =======================================================================

Bits 1 to 3 and 7 are cleared when a ``start`` is accepted. ``found`` is set in the cycle the detection is
declared, while its results may still wait for ready.

Memory windows
~~~~~~~~~~~~~~

=============== ======================= ====== =========================================================
addresses       window                  access word ``h`` (0 to 255)
=============== ======================= ====== =========================================================
0x0400-0x07FF   code memory             RW     chips ``32h`` to ``32h + 31``, chip ``32h + j`` in bit ``j``
0x0800-0x0BFF   sum coherent buffer     R      31:16 Q, 15:0 I of hypothesis ``h``, signed
0x0C00-0x0FFF   azimuth coherent buffer R      as above
0x1000-0x13FF   elevation coherent buf. R      as above
0x1400-0x17FF   noncoherent buffer      R      31:0 noncoherent sum of hypothesis ``h``, unsigned
=============== ======================= ====== =========================================================

The windows read what the last dwell left in the buffers. After an aborted dwell, the noncoherent
window holds the sums that the dwell's passes dumped before the abort, and a word whose pass was not
dumped keeps its older value. For example, an abort taken at the last pass boundary of a dwell of one
search leaves hypotheses 224 to 255 as the dwell before left them.

Error responses
~~~~~~~~~~~~~~~

An access completes with ``apb_pslverr`` high, and has no effect, when:

- it addresses 0x1800 or above, or a register offset not in the table (0x03C, 0x06C to 0x078, 0x080 to
  0x3FC);
- it writes a read-only register or a read-only window;
- it reaches any memory window while ``busy`` is set;
- the core is in reset, or enters reset, during the access, with the exceptions given under Resets.

A read that fails returns 0. A ``start`` during ``busy`` is not an error: it is refused through
``STATUS.refused`` instead.

Operation
---------

An acquisition starts when ``start`` is written while ``busy`` is clear. The block then:

1. Copies every setting into working registers and restarts the running noise mean.
2. Sends ``agc_gain`` on ``fe_agc_*`` and the word of bin 0 on ``fe_nco_*``, then waits ``settle`` cycles.
3. Runs up to ``agc_rounds`` AGC rounds. A round captures 256 samples and counts the sum-channel samples whose
   I or Q input is -128 or 127. Above ``clip_high`` the gain steps down by one, below ``clip_low`` up by one, each
   within 0 to 63. A count that is both above ``clip_high`` and below ``clip_low`` steps the gain down. A round
   that changes the gain sends it and waits ``settle`` cycles. A round that does not, including one held at 0
   or 63, ends the AGC as settled. ``AGC_STATE`` keeps its last clip count when ``agc_rounds`` is 0. The gain
   is then held to the end of the acquisition.
4. Dwells at each bin in turn. A dwell sends the bin's NCO word, waits ``settle`` cycles, and captures its
   first segment. It then runs ``coh_count * nc_count`` searches, each on a new segment, captured during the
   search before, starting at an offset of 0 to 2,047 cycles from that search's start, taken from a 16-bit
   LFSR (x^16 + x^14 + x^13 + x^11 + 1) loaded with ``lfsr_seed`` at the command (0 acts as 0xACE1). The
   LFSR shifts right, with bit 0 XOR bit 2 XOR bit 3 XOR bit 5 entering at bit 15. A capture uses bits 10:0
   of the state as its offset and then steps the LFSR once.
   Consecutive searches in one dwell start exactly 2,560 cycles apart while ``fe_valid`` stays high.
5. After each dwell the detector scans the noncoherent buffer, updates the running mean and applies the
   detection test. Among the dwells that pass it, the bin with the largest peak is recorded (the earlier bin
   on a tie).
6. After the last bin, if some dwell passed, the block repeats the dwell at the recorded bin. If that
   confirmation dwell passes too, the detection is declared from it. Otherwise the acquisition ends with
   ``not_found``. The confirmation dwell updates the running mean like any other dwell.
7. A detection raises ``dm_valid`` in the next cycle and ``gc_valid`` at most 23 cycles after that, so the
   pointing error follows the detection within 24 cycles. ``busy`` stays set until both have been accepted.

A search computes, for each hypothesis ``h``, lane ``x`` (sum, azimuth, elevation) and component (I, Q),
the sum over the segment's 256 calibrated samples of the sample times the chip of hypothesis ``h``. Sums of
the segments of one coherent block (``coh_count`` segments) are added in the coherent buffers as
``C = sat16(C + (sum >>> coh_shift))``, starting from 0 at the block's first segment. At the block's last
segment, the sum channel's ``(C_I^2 + C_Q^2) >> nc_shift`` is added to the noncoherent buffer with 32-bit
saturation, starting from 0 at the dwell's first block.

Calibration
~~~~~~~~~~~

Every input is clipped to -127 to 127 first. The sum channel is then used as it is. A difference sample
``x`` becomes ``sat127((x * k) >>> 8)`` per component, where ``k`` is the complex coefficient of its axis and
``>>>`` truncates toward minus infinity.

Detector
~~~~~~~~

The scan reads hypotheses 0 to 255. The peak is the largest noncoherent value (the lowest hypothesis on a
tie), and the dwell mean is the sum of all 256 values shifted right by 8. The running mean starts at the first
dwell's mean after the command, and then follows ``mean += (dwell_mean - mean) >>> 3``. A dwell passes when
``16 * peak > threshold * mean`` and ``mean >= noise_floor``, with the mean already updated by that dwell.

At the peak hypothesis the scan keeps ``P = S_I^2 + S_Q^2``, ``N_az = A_I*S_I + A_Q*S_Q`` and
``N_el = E_I*S_I + E_Q*S_Q`` from the three coherent buffers (``S`` sum, ``A`` azimuth, ``E`` elevation).

Pointing error and quality
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each error is ``N / P`` in Q1.15: ``sign(N) * floor(|N| * 2^15 / P)``, 32767 or -32768 where ``|N| >= P``,
and 0 where ``P`` is 0.

``L(v)`` is ``16 * e + T[m]`` for ``v > 0``, where ``e`` is the position of the leading one and ``m`` the four
bits below it (padded with zeros), with ``T`` = 0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 15
(``16 * log2(1 + m / 16)`` rounded to the nearest integer).
``L(0)`` is 0. The ratio ``R = L(peak) - L(mean)``, with the running mean after the detecting dwell and limited to 0 to 255, is ``gc_quality``, and
``dm_cn0`` is ``cn0_bias + ((3 * R) >> 2)``, limited to 255.

Requests that meet
------------------

================================================ ================================================================
case                                             outcome
================================================ ================================================================
register write during an acquisition             the register changes at once, the acquisition keeps its copy
``start`` while ``busy``                          refused, ``STATUS.refused`` set, no error response
``abort`` during a dwell                         ends at the next pass boundary, ``aborted`` set, no outputs
``abort`` while a dwell's capture is awaited     ends at once, ``aborted`` set, no outputs
``abort`` during a dwell's last dump or its      ends after the scan, ``aborted`` set, no outputs
detector scan
``abort`` during an AGC round                    ends once the round has its 256 samples, without sending
                                                 its new gain, ``aborted`` set, no outputs
``abort`` while a handoff or pointing result     no effect: valid and payload stay until accepted
waits
``abort`` while idle                             no effect
``start`` and ``abort`` in one write              taken as ``abort`` alone
memory window access while ``busy``              ``apb_pslverr``, no effect
``dm_ready`` or ``gc_ready`` held low             payload held, ``busy`` stays set, ``start`` refused
================================================ ================================================================

Resets
------

A core reset (``rst_n`` alone) returns every register, the sequencer and the outputs to their reset values and
ends any acquisition. ``fe_nco_freq`` and ``fe_agc_gain`` return to 0 without a valid pulse, and the ``dm_``
and ``gc_`` payloads to 0. After ``rst_n`` rises, ``fe_valid`` must stay low for 8 cycles, and the first valid
sample after that is numbered 0.

SRAM contents are kept. The exception is a word that a memory is writing when the reset comes. If ``rst_n``
falls just before the ``clk`` edge of that write, the word can hold its old value, the new one or an
undefined value. Every other word keeps its contents.

The ``pclk`` side learns of the reset through a level that is held until it has been seen there, and the core
side accepts no request until the ``pclk`` side has acknowledged that level and the request has then been seen
low. So:

- an access that starts while the core is in reset completes with ``apb_pslverr`` and is never carried out
  later;
- an access during which ``rst_n`` falls less than four ``pclk`` cycles after the ``pclk`` edge that ends its
  setup cycle completes with ``apb_pslverr`` and, unless it is a code memory write, has no effect (RTL);
- an access during which ``rst_n`` falls four or more cycles after that edge may already have been carried out
  by the core, and it completes either way. A read that completes normally returns the value from before the
  reset. A register write that completes normally was carried out, and the reset then cleared it as it clears
  any earlier register write;
- a code memory write during which ``rst_n`` falls 2.8 ``pclk`` cycles or more after that edge can leave its
  word in the SRAM even when it completes with ``apb_pslverr``, because the core writes the SRAM before its
  acknowledge returns (RTL). One that completes normally is in the SRAM;
- an access that starts in the first 16 ``pclk`` cycles after ``rst_n`` rises may complete either way, and has
  taken effect exactly when it completes without ``apb_pslverr``;
- any later access completes normally.

An APB reset (``presetn`` alone) resets only the ``pclk`` side of the bridge, and the acquisition and the
registers are unchanged. An access under way when ``presetn`` falls gets no response, and the core carries it
out whole or not at all. That is decided by its request, which the bridge raises at the ``pclk`` edge that
ends the access's first access cycle, or later when the request waits for the previous handshake to end or
for the core to be ready. A write whose request has been raised by the first ``pclk`` edge after ``presetn``
falls is carried out, and any other is not. So a write is never carried out when ``presetn`` falls in its
setup cycle, and it is carried out when ``presetn`` falls in its first access cycle, unless its request still
waits at the end of that cycle. A fall too close to an edge for the bridge to take it there counts as a fall
after that edge. The access that is carried out has the direction, address and write data that the pins
showed at the edge that ends its setup cycle, so nothing that ``apb_psel``, ``apb_pwrite``, ``apb_paddr`` and
``apb_pwdata`` show after ``presetn`` has fallen is ever carried out.

The bridge leaves reset at the second ``pclk`` edge after ``presetn`` rises. The first access after that
waits for any handshake that the reset left in flight, so it can take longer than others (see Handshakes),
and then completes normally.

Revisions
---------

The block is delivered in three revisions, each with its own netlist and layout.

========= ==================== ===========================================================
revision  sign-off name        change at the pins and registers
========= ==================== ===========================================================
base      ``acq_top``          none, everything above
A         ``acq_top_eco_a``    non-adjacent peak test, ``STATUS.sidelobe_rejected``
AB        ``acq_top_eco_ab``   A, and round-half-even in the difference-channel calibration
========= ==================== ===========================================================

Everything above holds for every revision except where this section says otherwise. Ports, the
register map, ``IDENT`` and every cycle count outside the dwell turnaround are the same in all three.
Software tells the revisions apart by ``REVISION``. Bits 7:4 count the full-layer steppings and bits
3:0 the metal-only revisions made on that stepping. A metal-only change adds one to bits 3:0, and a new
stepping adds one to bits 7:4 and clears bits 3:0.

========= ============================================= ============
revision  built as                                      ``REVISION``
========= ============================================= ============
base      all layers                                    0x10
A         metal layers only, on the base                0x11
AB        all layers, on revision A                     0x20
========= ============================================= ============

Non-adjacent peak test (revisions A and AB)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision A reads 0x11 in ``REVISION``.

A code's cross-correlation sidelobes can lift a hypothesis well away from the true phase, so a dwell
must also show a peak that stands clear of the rest of its window. After every dwell's detector scan
the block scans the noncoherent buffer a second time, and a dwell that passes the detection test
(``16 * peak > threshold * mean`` and ``mean >= noise_floor``) must also pass the non-adjacent test
to count as passed. Hypothesis ``h`` is adjacent to the peak index ``p``
when ``|h - p| <= 1``, with ``h`` and ``p`` taken as 0 to 255. There is no wrap: the 256 hypotheses
are one window of half-chip phases that starts at ``code_start``, so hypotheses 0 and 255 are not
adjacent. The dwell passes the non-adjacent test when ``peak > 2 * v`` for the noncoherent value ``v``
of every hypothesis that is not adjacent to ``p``.

The test is strict. A non-adjacent value of exactly half the peak rejects the dwell, and so does a
second peak equal to the first, wherever it lies outside ``p - 1`` to ``p + 1``. For a peak of 1,000 at
hypothesis 40:

======================================== ==========
other value                              outcome
======================================== ==========
499 at hypothesis 100                    passes
500 at hypothesis 100                    rejected
501 at hypothesis 42                     rejected
1,000 at hypothesis 41 or 39             passes, because both are adjacent
1,000 at hypothesis 38                   rejected
======================================== ==========

With the peak at hypothesis 0, hypothesis 1 is adjacent and hypothesis 255 is not. With the peak at 255,
hypothesis 254 is adjacent and hypothesis 0 is not. The peak itself is the lowest hypothesis among equal
largest values, as before, so two equal values two or more apart always reject.

A dwell that fails the non-adjacent test is treated like one that fails the detection test. It is not
recorded as the strongest qualifying bin, and the sweep goes on to the next bin. The confirmation dwell
applies the same test, and if it fails there the acquisition ends with ``not_found``. The test changes
nothing else: every dwell still updates the running mean, and ``PEAK``, ``PEAK_INDEX`` and
``NOISE_MEAN`` show the dwell's scan as before. A detection is still declared from the confirmation
dwell, with its own peak index and pointing error.

``STATUS`` gains one read-only bit, and its other bits are unchanged:

===== ====================== =========================================================================
bit   name                   meaning
===== ====================== =========================================================================
16    ``sidelobe_rejected``  in the current or last acquisition, the non-adjacent test rejected a
                             dwell that had passed the detection test (a sweep dwell or the
                             confirmation dwell)
===== ====================== =========================================================================

The bit is 0 after a core reset. It is set by the detection test of a dwell that meets the threshold
and fails the non-adjacent test, and it stays set to the end of the acquisition and after it. A dwell
that fails the threshold does not set it, whatever its second scan found. It is cleared when a
``start`` is accepted, like bits 1 to 3 and 7. A refused ``start`` and a read leave it as it is.

The second scan runs after every dwell, whether or not the dwell then passes the detection test, and
it adds 258 cycles to every dwell's turnaround, between the detector scan and the detection test. So
the dwell turnaround (``FIGURE dwell_turnaround``) is 1,404 + ``settle`` cycles, against
1,146 + ``settle`` in the base, and a sweep of ``n`` bins takes ``258 * (n + 1)`` cycles longer when it
ends in a confirmation dwell. Searches within a dwell still start 2,560 cycles apart, and the pointing
latency, counted from the detection, is unchanged at 19 cycles, at most 24.

========================================== ===============================================================
case                                       outcome
========================================== ===============================================================
``abort`` during the second scan           the scan runs to its end, then the acquisition ends with
                                           ``aborted`` and no outputs, as for an abort during the
                                           detector scan; the aborted dwell leaves
                                           ``sidelobe_rejected`` as it was
memory window access during the second     ``apb_pslverr``, no effect, because ``busy`` is set
scan
========================================== ===============================================================

The reference model of revision A applies the same test (``model/acq_model.py`` as patched for the
revision).

Round-half-even calibration (revision AB)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision AB reads 0x20 in ``REVISION``.

Truncation toward minus infinity biases every calibrated difference sample by half a step on average,
which shows as a pointing bias. Revision AB rounds to the nearest integer instead, with ties to the
even integer. The sum channel, the input clipping and the latency of five cycles are unchanged.

For each component of a difference sample ``x`` and the complex coefficient ``k`` of its axis, let
``p`` be the product sum of the base rule (``p = x_I * k_re - x_Q * k_im`` for I and
``p = x_I * k_im + x_Q * k_re`` for Q, within +/-130,048). With ``w = floor(p / 256)`` and the fraction
``f = p - 256 * w`` (0 to 255, the eight low bits of ``p``), the rounded value is ``w + 1`` when
``f > 128``, or when ``f = 128`` and ``w`` is odd, and ``w`` otherwise. The output is that value
saturated to [-127, 127], as before.

In the examples below ``x`` has ``x_Q = 0`` and ``k`` has ``k_im = 0`` unless shown, so ``p = x_I * k_re``
for the I output.

================== ============ ========== ================ ==================
``x_I``, ``k_re``  ``p``        ``p/256``  base (truncated) revision AB
================== ============ ========== ================ ==================
3, 128             384          1.5        1                2 (tie, 1 is odd)
5, 128             640          2.5        2                2 (tie, 2 is even)
1, 200             200          0.781      0                1
7, 300             2,100        8.203      8                8
-3, 128            -384         -1.5       -2               -2 (tie, -2 is even)
-5, 128            -640         -2.5       -3               -2 (tie, -3 is odd)
-1, 100            -100         -0.391     -1               0
-1, 200            -200         -0.781     -1               -1
127, 257           32,639       127.496    127              127
127, 258           32,766       127.992    127              127 (128 saturated)
127, 384           48,768       190.5      127 (190)        127 (190)
-127, 257          -32,639      -127.496   -127 (-128)      -127
-127, 384          -48,768      -190.5     -127 (-191)      -127 (-190)
================== ============ ========== ================ ==================

Values in brackets are before the saturation. A complex case: ``x = 2 + 1j`` and ``k = 128 + 128j``
give ``p = 128`` for I (0.5, a tie with 0 even, so 0 in both revisions) and ``p = 384`` for Q (1.5, so
1 in the base and 2 in revision AB).

The coherent sums, the pointing error and the quality follow from the calibrated samples by the rules
above, so they change wherever a difference sample rounds differently. The reference model of revision
AB applies the same rounding.
