Arranmore-ACQ specification
===========================

Arranmore-ACQ is the acquisition correlator of a Ka-band inter-satellite terminal. It sits on the
terminal's baseband ASIC between the digital front end and the tracking demodulator. It takes the three
monopulse channels (sum, azimuth difference and elevation difference) as 8-bit complex samples at
137 Msps, two samples per chip, and searches code phase and Doppler for the partner terminal's
8,192-chip spreading code. A detection is handed to the demodulator as code phase, Doppler and C/N0, and
the gimbal controller receives the pointing error on both axes. The block is one flat partition on IHP
SG13G2 at 137 MHz, with 11 single-port SRAMs and about 44,200 standard cells by its first synthesis,
against the 31,000 planned in the statement of work (see Cell budget).

What is seen at the pins and registers is defined in the interface specification, including the
arithmetic that a testbench checks. This document explains how the block is built to meet it, and does
not repeat its tables.

Cycle counts marked RTL are counted from the RTL of commit 1a10b8d, and those of the APB bridge from the RTL
of commit ee783ec. Figures from the bench come from the bench check of
``signoff run signoff/acq_top.toml --only lock,design,bench,coverage,mutants`` on commit 1a10b8d, in which
all twelve runs passed. The mutant check of that command did not pass (23 of 30 mutants caught, 85%
required), which does not change the figures.

================================= ============================================================
item                              name
================================= ============================================================
top module and sign-off level     ``acq_top``
ECO revisions                     ``acq_top_eco_a`` (base plus A), ``acq_top_eco_ab`` (base plus A and B)
clocks                            ``clk`` (core, 137 MHz), ``pclk`` (APB, 50 MHz, asynchronous)
resets                            ``rst_n`` (core), ``presetn`` (APB)
modes                             ``func``, ``shift`` (scan shift at 20 MHz on both clock pins)
sizing parameter                  ``LAGS``, built at 32
================================= ============================================================

Data flow
---------

Samples arrive on every cycle in which ``fe_valid`` is high. Each channel runs through its own lane from
west to east, so the three sample streams never cross. The units and their instances are fixed, because
the floorplan script finds the SRAMs by instance name.

======================== =================================== ===============================================
unit                     instance                            region
======================== =================================== ===============================================
front end                ``u_frontend``                      west strip
calibration              ``u_calibration``                   west strip
capture                  ``u_capture`` (``u_sum_ping``,       capture column
                         ``u_sum_pong``, ``u_az_ping``,
                         ``u_az_pong``, ``u_el_ping``,
                         ``u_el_pong``)
code generator           ``u_code`` (``u_mem``)              coherent column, azimuth pair
lag array                ``u_lags``                          lag lanes
coherent update          ``u_coherent_sum``,                 coherent column
                         ``u_coherent_az``,
                         ``u_coherent_el`` (each ``u_mem``)
noncoherent update       ``u_noncoherent`` (``u_mem``)       coherent column, sum pair
detector                 ``u_detector``                      east strip
search control           ``u_search``                        north edge, middle
sequencer                ``u_sequencer``                     north edge, middle
discriminator            ``u_discriminator``                 east strip
handoff and pointing     ``u_outputs``                       east strip
registers                ``u_registers``                     north edge, middle
APB bridge               ``u_apb``                           north edge, middle
reset synchronizers      ``u_core_reset``, ``u_apb_reset``   south edge and north edge
======================== =================================== ===============================================

Front end
~~~~~~~~~

The input registers of ``fe_valid`` and the six sample buses sit at the west pins, and so do the
registers that drive ``fe_nco_*`` and ``fe_agc_*``. The front end is across the die by the receiver
inputs, and its interface takes 4.75 ns of each 7.299 ns cycle outside the block. Only a pin wire and a
register fit in what remains. The west command registers load straight from the sequencer's own
registers, so a command pulse is at the pins two cycles after the sequencer takes a ``start``.

The ``settle`` wait that follows every command counts from the cycle in which the command's valid pulse is
at the pins. If the first sample offered after that cycle is numbered ``N`` and ``fe_valid`` stays high,
the capture that follows begins with sample ``N + settle``, so exactly ``settle`` samples pass between the
command and the capture. Gaps in ``fe_valid`` only move the capture later. Inside the block the sequencer
counts ``settle + 5`` cycles from the pulse at the pins before it starts the capture, and the engine then
captures from the first calibrated sample two cycles later. Those seven cycles, less the six of the
sample path from the pins to ``cal_valid``, put the capture's first sample at the pins ``settle + 1``
cycles after the pulse (RTL). The testbench checks the wait before every capture.

The front end also counts the valid samples at its input registers (14 bits, modulo 16,384). This count
is carried east for the code phase of the handoff.

Calibration
~~~~~~~~~~~

Every channel is first clipped to [-127, 127]. The sum channel is then only delayed, to stay aligned
with the other two, and it carries a clip flag that is set when its I or Q input was -128 or 127. The
flag feeds the AGC count.

Each difference channel is multiplied by the complex coefficient of its axis, with 10-bit signed real and
imaginary parts and 256 as unity, in three steps:

1. the four products of the sample's I and Q with the coefficient's real and imaginary parts,
2. the two sums, real and imaginary,
3. a right shift by 8 with truncation toward minus infinity, followed by saturation to [-127, 127].

The products take two register stages and the other steps one each. A whole 8x10 product does not fit
one cycle at the slow corner (run F1 missed setup by 1.08 ns on it). So the first stage forms the five
radix-4 Booth rows of the coefficient times the sample, reduces them with a row of sign increments in
three carry-save levels, and registers the two remaining rows, and the second stage adds them. With the
pin register and the clip stage ahead of these four stages, ``cal_valid`` and the calibrated samples
leave the unit six cycles after the sample was at the ``fe_`` pins (RTL). The sum channel is delayed by
the same four stages.

The saturation is needed because a coefficient above unity can otherwise turn an input of -127 into
-128 (-127 x 257 / 256 = -127.5, which truncates to -128). The section on word widths explains why
-128 must never reach an accumulator. The shift stage holds nothing but the shift and the saturation,
because ECO B replaces the truncation there with round-half-even, ahead of the same saturation. For that
ECO the low eight bits of the registered sums, which truncation does not use, are kept as scanned
registers in the base netlist.

Capture
~~~~~~~

Six 256x16 SRAMs hold one 256-sample segment each, a ping and a pong bank per channel, with I in bits
15:8 and Q in bits 7:0 of each word. While the lag array reads one bank, the other bank takes the next
segment. The capture unit numbers the calibrated samples with its own 14-bit counter, which matches the
pin numbering of the interface specification because the path from the pins loses no sample and has a
fixed latency. The number of a segment's first sample is its timestamp ``T``, and it sets the code phase
of every hypothesis tested on that segment. ``CAPTURE_INFO`` shows the last timestamp and the number of
captures.

A capture begins with the first calibrated sample at or after the second cycle after its start
request. An AGC round captures 256 samples into either bank and counts the sum-channel samples whose clip
flag is set (0 to 256). With ``fe_valid`` high, ``agc_capture_done`` follows ``agc_capture_start`` by 259
cycles (RTL).

A dwell captures its first segment on ``dwell_start``, and its first search starts 330 cycles after
``dwell_start`` with ``fe_valid`` high (RTL). The start ``S_k`` of search ``k`` is the first correlation
cycle of its pass 0, in which sample 0 of the segment enters the accumulators. The engine's sample count
in that cycle is the search's ``search_time``, shown in ``SEARCH_INFO``.

Within a dwell, segment ``k + 1`` is captured during search ``k``. It starts with the first sample at or
after cycle ``S_k + d``, where the offset ``d`` (0 to 2,047) is bits 10:0 of a 16-bit LFSR (x^16 + x^14 +
x^13 + x^11 + 1). The LFSR is loaded with ``lfsr_seed`` at the command and steps once after each offset
is taken, so the first offset of an acquisition is bits 10:0 of the seed. With ``fe_valid`` high the
timestamps follow ``T(k + 1) = search_time(k) + d`` (mod 16,384), which the testbench checks for every
capture. No segment is captured during the last search of a dwell.

With ``fe_valid`` high, segment ``k + 1`` is complete and reported ready at most 2,304 cycles after
``S_k`` (2,047 + 256 + 1). The search control looks for it when the last frame of search ``k`` ends,
2,489 cycles after ``S_k``, so up to 185 cycles without ``fe_valid`` are absorbed in the worst case. If
gaps hold the segment back beyond that point, the next search waits for it, and the interval between
searches then exceeds 2,560 cycles.

Doppler window and capture offsets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A coherent block adds the sums of ``coh_count`` segments, searched in consecutive searches. A carrier
residual ``f`` after the NCO turns each segment's sum by the phase 2 pi ``f`` ``t`` of its capture time ``t``,
so two segments captured ``D`` cycles apart add in phase at every residual that is a multiple of 137 MHz /
``D``. A bin that lies such a multiple from the true Doppler can then see nearly the full peak.

The segments of a dwell are not evenly spaced. Segment 0 is captured at the dwell's start, 328 cycles
before ``S_0`` (RTL), and segment ``k + 1`` at ``S_k + d``. Segments 0 and 1 therefore lie 328 + ``d`` cycles
apart, for the dwell's first offset ``d`` (0 to 2,047), and add in phase at every multiple of 137 MHz / (328
+ ``d``), which is 58 to 418 kHz (7,064 to 51,150 NCO units) depending on ``d``. The later segments lie
2,560 cycles apart plus the difference of their two offsets, 513 to 4,607 cycles, and on average their
aliases lie at the multiples of 137 MHz / 2,560 = 53.5 kHz (6,553.6 NCO units).

So for ``coh_count`` above 1 the unambiguous Doppler window of a coherent block is about 53.5 kHz wide,
from -26.8 kHz to +26.8 kHz about the bin's NCO word. Within it the block's main lobe reaches its first
nulls at about +/-53.5 kHz / ``coh_count``, and ``doppler_step`` should not exceed 53.5 kHz / ``coh_count``
(6,553.6 / ``coh_count`` NCO units), which keeps the loss at half a step below about 4 dB. With
``coh_count`` = 1 there is no sum across segments and the response is that of one 256-sample segment,
whose first null is 535 kHz away.

The pseudo-random capture offsets break the regular spacing. At the alias ``m`` x 53.5 kHz each segment
after the first is turned by ``m`` x ``d`` / 2,560 turns for an offset of ``d`` cycles, which spreads over 0.8
``m`` turns. The mean phasor then has the magnitude ``rho = |sin(0.8 pi m) / (0.8 pi m)|``, which is 0.23
for the first alias and 0.19 for the second. On average a block of such segments keeps ``rho^2 + (1 -
rho^2) / coh_count`` of the true bin's coherent power at the alias, about 29% (-5.4 dB) at ``coh_count`` = 4
and 11% (-9.4 dB) at 16. The rest of the alias energy becomes a noise-like floor. The exact value for a
given seed follows from the timestamps and is reproduced by the reference model.

The suppression is not enough on its own. At -10 dB input SNR and ``coh_count`` = 16 the first alias
still gives a peak-to-mean ratio of about 45 by the average above, far above the largest threshold (255 /
16 = 15.94). The sweep therefore finishes every bin and confirms the strongest one instead of stopping at
the first crossing (see Sequencer), which keeps an alias that is weaker than the true bin from being
handed off.

That does not help when an alias is stronger. With few segments a block (``coh_count`` 2 to 4 at least) the
average says little, and a bin outside the true bin's main lobe can keep more power than the true bin for
some seeds. A sweep wider than the unambiguous window can then hand off that bin, even after its
confirmation.

For example, take ``COUNTS`` with ``coh_count`` 2, ``nc_count`` 1 and ``bin_count`` 8,
``DOPPLER_START`` 0xFC6F60, ``DOPPLER_STEP`` 3,276, ``LFSR_SEED`` 0xFFF8, ``THRESHOLD`` 48 and a noise-free
received code at -225,442 NCO units, halfway between bins 2 and 3. The dwells of bins 2 and 3 take the
offsets 2,046 and 2,047, so their two segments lie 2,374 and 2,375 cycles apart, and 13.4 kHz from the true
Doppler they keep about 0.56 of the full power. The dwell of bin 6 takes the offset 1,023, so its segments
lie 1,351 cycles apart and add in phase at the multiples of 101.4 kHz, and 93.6 kHz from the true Doppler it
keeps about 0.85. The sweep records bin 6. Its confirmation dwell, with another offset, keeps only 0.02 but
passes against the noise-free mean, and in the base bin 6 is handed off 11,466 NCO units from the true
Doppler. In revisions A and AB the confirmation fails the non-adjacent peak test, and the acquisition ends
with ``not_found``. With the reset ``THRESHOLD`` of 0x80 the confirmation fails for most codes and code
phases, whose sidelobes then set its peak and mean, and the acquisition ends with ``not_found``. The
reference model, given segments of such a code at these capture times, reproduces every value above for
the base.

Only ``coh_count`` = 1 keeps the handed-off bin next to the true Doppler whatever the seed, because the
capture times then play no part and the response of one segment falls steadily to its first null. With
``coh_count`` above 1 no setting does so once the sweep spans the unambiguous window. The spacings that
place the aliases change from dwell to dwell and from block to block, and a smaller ``doppler_step`` only
puts more bins near an alias. More segments a block make a distant handoff rarer, because they spread the
alias phases, but do not rule it out.

Code generator
~~~~~~~~~~~~~~

The 256x32 code memory holds the 8,192 chips, chip ``c`` in bit ``c mod 32`` of word ``c / 32``, with 1
meaning -1. A search tests 256 hypotheses, ``h = pass x LAGS + lag``, and hypothesis ``h`` tests the code
phase ``(code_start + h) mod 16384`` in half chips. For a segment with timestamp ``T``, sample ``n`` (0
to 255) is multiplied by chip ``((T + n + code_start + h) mod 16384) / 2``. The 256 hypotheses therefore
form a window of 256 consecutive half-chip phases that ``code_start`` places anywhere among the 16,384.
Software covers the whole code period by stepping ``CODE_START``, by 256 per acquisition for example,
which takes 64 acquisitions. The sequencer copies ``code_start`` at the command, like every other
setting.

For each pass the generator streams the replica ``r(i)``, chip ``((T + code_start + pass x LAGS + i) mod
16384) / 2`` for ``i`` = 0 to 255 + LAGS - 1, at two samples per chip. It starts with the word holding
chip ``r(0)``, on the second half of that chip when the phase is odd. It reads the following words as the
stream needs them and wraps from word 255 to word 0. The replica is one bit, so it is carried from the
code memory in the east column to the lanes through plain pipeline registers.

Lag array
~~~~~~~~~

Each lane has ``LAGS`` lags, and each lag has two 16-bit accumulators (I and Q), 192 accumulators at
``LAGS`` = 32. The lags of a lane run from lag ``LAGS - 1`` at its west end to lag 0 at its east end,
next to the coherent column, in groups of eight with lags 0 to 7 the easternmost group. A pass is a frame
of 2 x ``LAGS`` cycles followed by 256 correlation cycles. In correlation cycle ``n`` (0 to 255) lag ``k``
multiplies the lane's sample ``n`` by ``r(n + k)``. The replica reaches the lags through one single-bit
delay line per lane. It enters at lag ``LAGS - 1`` and moves one lag east toward lag 0 each cycle, and it
is preloaded with ``r(0)`` to ``r(LAGS - 1)`` in the frame ahead of the correlation.

Every accumulator adds or subtracts the sample in each of the 256 correlation cycles, starting from zero.
It is not loaded on the first sample. The zero comes from the dump shift instead: in every frame before a
correlation the lags shift east ``LAGS`` times, one step every two cycles, and zeros enter behind lag
``LAGS - 1``, so every accumulator holds zero when the correlation begins. The first frame of a dwell has
nothing to dump and shifts all the same, so the accumulators need no reset. Dropping the load select from
the 3,072 accumulator bits took the lag array from 27,342 to 24,317 cells in synthesis, about 3,000 fewer.
The accumulator loop stays one cycle, because a new sample arrives every cycle. It needs only a 16-bit
adder, with the sign-extended sample conditionally inverted and the code bit as carry-in, and a select
between the sum and the shift input, which fits well inside a 7.08 ns cycle.

A lane's sample reaches its lags through a registered tree with one register per group of eight lags,
so no sample net spans a whole lane. The tree has equal depth to every group, so all lags of a lane see
sample ``n`` in the same cycle. The lag array is clock-gated per group of eight lags, and a group's
clock runs only in the correlation cycles and the shift cycles.

Dump and coherent update
~~~~~~~~~~~~~~~~~~~~~~~~

A pass's sums leave in the frame that follows it, which is also the clearing frame of the next pass. The
accumulators shift east toward the lane's coherent buffer, one hypothesis every two cycles, lag 0 first.
Of each pair of cycles, one reads the old coherent word and the other writes
``sat16(old + (acc >>> coh_shift))`` for I and Q. The old word is taken as zero in the first segment of a
coherent block, so the buffers never need clearing. The three lanes dump in parallel into their own
256x32 buffers, with Q in bits 31:16 and I in bits 15:0. The last pass of a dwell's last search is dumped
in a frame of its own without a correlation, 2 x ``LAGS`` + 4 cycles long (68 at ``LAGS`` = 32).

Hypotheses from 256 up, which exist only in the last pass when ``LAGS`` does not divide 256, are neither
read nor written, so they can never wrap onto hypothesis 0 and up. The pass schedule keeps its fixed
length all the same, so that searches stay on the same 2,560-cycle grid (at ``LAGS`` = 32 every pass is
full). The fetch of the next pass's first samples and the replica preload run in the same frame as the
dump.

Noncoherent update
~~~~~~~~~~~~~~~~~~

During the dumps of a coherent block's last segment, each new sum-channel coherent word is squared as it
is written. Two pipelined 16x16 multipliers form ``C_I^2`` and ``C_Q^2``, and ``(C_I^2 + C_Q^2) >>
nc_shift`` is added with 32-bit saturation into the 256x32 noncoherent buffer. The old value is taken as
zero in the dwell's first block. The read and the write of the noncoherent buffer follow the dump's
two-cycle rhythm a few cycles behind it, so the update adds no cycles to a search. After the dwell's final
dump the search control waits 16 drain cycles, in which the update of the last pass finishes, before it
starts the detector scan.

Detector
~~~~~~~~

After the last search of a dwell the detector scans hypotheses 0 to 255 in order, at three cycles a
hypothesis. With the SRAM, read-register and multiplier pipeline the scan takes 777 cycles from its start
to its result, and the search control reports the dwell as done two cycles later (RTL). For each
hypothesis the scan reads the noncoherent value and the three coherent words at the same address, and it
borrows the two multipliers of the noncoherent update to form ``S_I^2 + S_Q^2``, ``A_I S_I + A_Q S_Q``
and ``E_I S_I + E_Q S_Q`` (sum ``S``, azimuth ``A``, elevation ``E``), one per cycle. Hypothesis 0 starts
the peak, and a later value replaces it only when strictly greater, so the lowest hypothesis wins a tie.
The three products are latched with each new peak, and the scan also adds all 256 values for the dwell
mean.

The running noise mean restarts from the first dwell's mean at every command and then follows
``mean += (dwell_mean - mean) >>> 3``. A dwell passes when the peak is strictly above the updated mean
times ``threshold`` and the mean is at least ``noise_floor``. With all-zero samples the peak and the mean
are both zero, and the strict test with the noise floor keeps that case from passing.

Discriminator and quality
~~~~~~~~~~~~~~~~~~~~~~~~~

On a detection the discriminator divides the two latched numerators by the latched sum power. Two
radix-2 nonrestoring dividers run in parallel for 16 iterations, and one more cycle applies the sign and
the saturation to [-1, 1) in Q1.15. A numerator whose magnitude reaches the sum power gives 32767 or
-32768, and a zero sum power gives zero errors without entering the dividers.

The quality and the C/N0 estimate come from the log ratio of the peak to the running mean, as updated by
the detecting dwell. For each value a leading-one detector gives the exponent, the four bits below the
leading one index a 16-entry table, and the result is log2 with four fractional bits. The table and the
limits are those of the interface specification. The ratio is a subtraction, so no third divider is
needed. ``dm_cn0`` adds ``cn0_bias`` to three quarters of the ratio, which converts sixteenths of an
octave into quarters of a decibel.

Sequencer
~~~~~~~~~

An acquisition command copies every search setting (coefficients, shifts, counts, threshold, noise
floor, Doppler start and step, settle, AGC settings, ``code_start``, ``lfsr_seed`` and ``cn0_bias``) into
working registers, maps a count of 0 to 1 and a seed of 0 to 0xACE1, and restarts the running mean.
Register writes during an acquisition therefore take effect at the next command. The sequencer then
sends ``agc_gain`` and the NCO word of bin 0 and waits ``settle`` cycles.

The AGC runs on the first bin for up to ``agc_rounds`` rounds. A round captures 256 samples and compares
the clip count with ``clip_high`` and ``clip_low``. A count above ``clip_high`` steps the gain down by
one and a count below ``clip_low`` steps it up by one, within 0 to 63. A round that changes the gain
sends it and waits ``settle`` cycles, and a round that leaves it unchanged ends the AGC as settled. The
gain is then held for the whole sweep, because a gain step between dwells would move the noise under the
running mean. With ``agc_rounds`` = 0 no round runs and ``agc_gain`` is used as it is.

The sweep visits bins 0 to ``bin_count - 1``, with the NCO word ``doppler_start + b x doppler_step`` for
bin ``b``. A dwell sends its bin's word, waits ``settle`` cycles, captures its first segment, and then
runs ``coh_count x nc_count`` searches, each on a new segment, followed by the detector scan. Every bin
is dwelt on, and among the dwells that pass the detection test the sequencer records the bin with the
largest peak (the earlier bin on a tie). After the last bin, if a bin was recorded, it repeats the dwell
at that bin as a confirmation. If the confirmation dwell passes too, the detection is declared from it,
with its own peak index and numerators. Otherwise, and when no bin passed, the acquisition ends as not
found. The confirmation dwell updates the running mean like every other dwell.

A detection raises ``dm_valid`` in the next cycle and starts the discriminator, whose result raises
``gc_valid`` 19 cycles after the detection (see Pointing latency). The two transfers are independent.
``busy`` stays set until both have been accepted, and while it is set a ``start`` is refused and sets
``STATUS.refused``, and an abort has no effect. Because the handoff and the pointing result are held in
their output registers until they are accepted, a new detection can never meet one that is still waiting.

``dm_code_phase`` is the received code phase advanced to the first cycle of ``dm_valid``, as the
interface specification defines it. The east strip adds ``code_start`` and the peak index to the
front end's count of valid samples, which reaches the east edge through pipeline registers. The cycles
that the count spends in flight are added as if each of them had carried a valid sample, so the value is
exact when ``fe_valid`` was high in each of the three cycles before ``dm_valid`` rises. A gap in those
cycles leaves the value ahead by the number of missing samples. The value is held, like the rest of the
payload, for as long as ``dm_ready`` stays low, because the demodulator counts samples from the rising
edge of ``dm_valid``.

An abort during a dwell raises a request level to the search control. The search control checks it at
every pass boundary, every 320 cycles, and reports the dwell as aborted two cycles later. While it waits
for a segment (the dwell's first capture, or a segment held back by gaps) it acts at once. The final dump,
drain and detector scan of a dwell have no pass boundary, so an abort there lets the dwell run to its end,
up to about 860 cycles (68 + 16 + 777 + 2), before it is reported as aborted. An abort during a settle
wait acts at once, one during an AGC round waits for the end of the round, and one during the detection
test after a dwell acts at the test's decision step (RTL). The acquisition then ends with ``aborted`` set
and without outputs. The NCO and AGC words stay as last sent, and the ``RESULT_`` registers keep the last
handoff. ``PEAK``, ``PEAK_INDEX`` and ``NOISE_MEAN`` show the last dwell whose scan ended, the aborted one
included when the abort came after its scan (in revision A, after its second scan), because the sequencer
takes a dwell's results and updates the running mean before the detection test looks at the abort. An
abort while idle, or while a handoff or pointing result is waiting, changes nothing. In the abort run the
testbench saw ``busy`` clear 320 cycles after the abort write completed, with ``STATUS`` polled over APB.

APB bridge
~~~~~~~~~~

The registers and the memory windows live in the core domain. The bridge crosses from ``pclk`` with a
four-phase request and acknowledge. The ``pclk`` side (``acq_apb_bridge_pclk``) accepts an access at the
edge that ends its setup cycle, and at that edge it takes the direction, address and write data from the pins
into accepted registers. It raises the request once the previous handshake has ended (request low and
acknowledge seen low), the core is seen ready and no core reset is pending, at the earliest at the edge that
ends the first access cycle, and at the same edge it copies the accepted fields into held registers. The core side (``acq_apb_bridge_core``) takes the request in its ready state, copies the held
fields, carries out the access, loads the read data and the error flag into its own held registers and
raises the acknowledge. The ``pclk`` side takes the acknowledge once it has been high for two ``pclk`` cycles
after its synchronizer, completes the access with ``apb_pready`` and lowers the request. The core lowers the
acknowledge once it sees the request low. Each side loads its held registers only at the edge that raises
its own handshake signal, and the other side reads them only after its synchronizer shows that signal, so
they are stable whenever they are read.

Five signals cross, each through a two-flop synchronizer (``acq_sync``): the request, the acknowledge,
the core reset level, its acknowledge from the ``pclk`` side, and the core's ready level.

Counted from the RTL, a register access takes 8 ``pclk`` cycles from its setup cycle to ``apb_pready``
inclusive. A memory window access adds five core cycles (36.5 ns), one in which the register file registers
the window request and four in the search control, so it takes one or two ``pclk`` cycles more, depending on
the phase of the two clocks. The bench measures register accesses only to place its reset window in the
resets run, and it checks no access length.

An access that follows at once also waits until the previous acknowledge has returned to zero on the
``pclk`` side before its request rises. Memory windows are served through the search control, which
answers a window request exactly four core cycles later. The register file sits on the north edge and
the SRAMs in the east column, so no window select crosses the die in the cycle that uses it. Each unit
registers its own window strobe beside its SRAM inputs, decoded in the cycle before the access, and the
search control copies the select for its read multiplexer while the SRAM reads. Run F1, which decoded
and sent the select in one cycle, missed setup there by 1.11 ns. The windows are open only while
``busy`` is clear, and an access while ``busy`` is set completes with ``apb_pslverr`` and no effect. The SRAMs
are not initialized, and they keep their contents through both resets, apart from the word that a core
reset can catch in a write (see Crossings and resets). The code memory reads undefined values until
software has loaded it, and the coherent and noncoherent windows until the first dwell after power-up has
written them.

A reset of one domain alone leaves the other consistent through these rules:

- The core's reset state crosses to ``pclk`` as a level that is set by the core reset and held until the
  ``pclk`` side has acknowledged it and the core has then seen the request low, so even a core reset
  shorter than a ``pclk`` period is seen.
- While the ``pclk`` side sees that level it raises no request and lowers any request it has, and an
  access under way completes with ``apb_pslverr`` and read data 0.
- The core side takes a request only after the reset acknowledge has fallen again, and the ``pclk`` side
  raises one only while it sees the core's ready level, which the core raises once it waits for a request.
  So a reset acknowledge left over from an earlier core reset can never let a request through that the
  ``pclk`` side would answer with an error, and a request raised before the reset was seen is never
  carried out late.
- The acknowledge is taken on its second cycle. The acknowledge and the core reset level cross through
  synchronizers of the same depth, so a core reset that falls while the acknowledge is crossing is seen
  first, and the access completes with ``apb_pslverr``. That outcome matches the reset, which has cleared
  whatever a register write did.
- The accepted fields follow the pins while no access is owed (``owed`` low) and hold from the edge at which
  ``owed`` rises. ``owed`` rises only at an edge where the synchronized APB reset is high, so the accepted
  fields are the requester's own, and what the pins show once the requester is in reset never reaches them.
- The request and the held address, data and direction have no ``presetn`` reset. They load from ``launch``,
  which is formed from ``owed``, the request and the synchronized levels from the core, and the held fields
  load from the accepted fields, never from the pins. ``owed`` is cleared at a ``pclk`` edge by the
  synchronized APB reset level, not asynchronously, and the others have no reset, so ``launch`` and the
  enable of the accepted fields change only at ``pclk`` edges, also while ``presetn`` is being asserted. At
  the first edge after ``presetn`` falls the request and its fields therefore load together, from the
  ``launch`` of the cycle before, or not at all, and the core carries out the requester's own access whole
  or not. An access that the core is carrying out finishes its handshake across an APB
  reset, and the core never sees its fields change. After ``presetn`` the next access raises its request only
  once that handshake has ended.
- The launched flag (``launched``), cleared at a ``pclk`` edge like ``owed``, marks that the request belongs
  to the access under way. An access completes only when its own request is acknowledged, so the acknowledge
  of a request left over from before an APB reset can never complete the next access.
- ``apb_pready``, ``apb_pslverr``, ``apb_prdata`` and the reset acknowledge keep their asynchronous clear, so
  ``apb_pready`` is low as soon as ``presetn`` is asserted and no access completes while the ``pclk`` side is
  in reset.

These flops of the bridge have no reset. ``owed`` and ``launched`` are cleared at a ``pclk`` edge while
the synchronized APB reset is low, and every other flop of the bridge is cleared asynchronously by the reset
of its side.

============================================= ======== ==========================================================
flop                                          side     reason
============================================= ======== ==========================================================
request                                       ``pclk`` carries a handshake that the core is executing across ``presetn``
accepted address, write data and direction    ``pclk`` loaded only while no access is owed and read only at ``launch``
held address, write data and direction        ``pclk`` read by the core during that handshake, loaded only with the request
acknowledge, reset and ready synchronizers    ``pclk`` follow the core through an APB reset
acknowledge second-cycle register             ``pclk`` follows its synchronizer
request and reset acknowledge synchronizers   core     follow the ``pclk`` side through a core reset
response data and error flag                  core     loaded when the acknowledge rises and read only after it
============================================= ======== ==========================================================

At power-up these flops are unknown until the core reset level has crossed to ``pclk``, which lowers the
request. The synchronizers are ``acq_sync`` instances with their reset input tied inactive.

Note that a code memory write can be answered with ``apb_pslverr`` although the SRAM holds the new word. The
core writes the SRAM at the sixth ``clk`` edge after the request rises, 2.8 to 3.2 ``pclk`` cycles after the
end of the setup cycle when the write follows no other access at once, and the ``pclk`` side samples the
acknowledge for the second time two to three cycles later (RTL). A core reset in between clears the
acknowledge and leaves the word. Register writes in the same position are undone by the reset itself.
Software reloads the code memory after a core reset. The interface specification gives the outcome for
each position of a core reset in an access, and allows either outcome for an access that starts in the
first 16 ``pclk`` cycles after ``rst_n`` rises. The bench does not measure how many of those 16 cycles can
still give ``apb_pslverr``. Its resets run sweeps the reset phase and requires ``apb_pslverr`` for a fall
less than two ``pclk`` cycles after the edge that ends the setup cycle, which is looser than the four cycles
of the interface specification.

Revision code
~~~~~~~~~~~~~

``REVISION`` reads the 8-bit code of the revision from ``u_registers.u_revision_code``, an
``acq_revision_code`` wrapper that takes the code as its parameter ``CODE``. Each bit ``i`` has a pair of
tie cells, ``bits[i].u_high`` (``sg13g2_tiehi``) and ``bits[i].u_low`` (``sg13g2_tielo``). The bit's net
(``u_registers.revision_code[i]`` in the netlist) is on the output that ``CODE`` selects, and the other
output is left unconnected. Both cells are kept, because a metal revision changes a bit by moving its net
to the other output of the pair, with no new cell and no change below the metal layers. Each revision's
patched RTL states its own ``CODE``, so the equivalence check of a revision also proves its code.

Synthesis keeps both cells of every pair (a ``keep`` attribute), and no buffer goes between a pair and
the read multiplexer. Yosys does not know the tie cells' outputs as constants, so it cannot fold the code
into the multiplexer and adds no tie cell of its own for these bits. In the layout the two cells of a pair
sit side by side beside the register read multiplexer as one fixed and kept unit, and the tie-cell
placement step leaves them alone. That step moves every other tie cell to the centre of its loads, which
would take the used cell of a pair away from its partner. Every ECO stage, metal-only or full-layer, sets
the code bits by moving nets within their pairs, outside its cone copy and dead-gate sweep, so that every
revision keeps all eight pairs for the next metal change.

Word widths and saturation
--------------------------

Every stage is sized for its worst case, and saturation is applied only where the worst case does not
fit.

=============================== ====================== ========================= ======================================
value                           format                 worst case                rule
=============================== ====================== ========================= ======================================
input sample                    8 bits, signed         -128 to 127               clipped to [-127, 127]
calibration product             18 bits, signed        127 x 512 = 65,024        exact, two carry-save rows modulo 2^18
calibration sum                 18 bits, signed        2 x 65,024 = 130,048      exact, below 2^17 - 1 = 131,071
calibration output              8 bits, signed         130,048 >> 8 = 508        truncated, saturated to [-127, 127]
accumulator                     16 bits, signed        256 x 127 = 32,512        exact, below 32,767
coherent word, I or Q           16 bits, signed        -65,280 to 65,279         saturated to [-32,768, 32,767]
sum-channel power               32 bits, unsigned      2 x 32,768^2 = 2^31       exact
noncoherent value               32 bits, unsigned      255 blocks of 2^31        saturated to 2^32 - 1
scan total                      40 bits, unsigned      256 x (2^32 - 1)          exact, mean = total >> 8
running mean                    32 bits, unsigned      step of 33 bits, signed   exact
peak numerators N_az, N_el      33 bits, signed        2 x 32,768^2 = 2^31       exact
threshold product               40 bits, unsigned      255 x (2^32 - 1)          compared with 16 x peak (36 bits)
pointing error                  16 bits, Q1.15         ``|N|`` at or above P     saturated to [-1, 1)
log value L                     9 bits                 16 x 31 + 15 = 511        exact
AGC clip count                  9 bits                 256                       exact
quality and C/N0                8 bits                 ratio -511 to 511         limited to [0, 255]
=============================== ====================== ========================= ======================================

The value -128 must never reach an accumulator. A segment of 256 samples of -128 against a code of -1
sums to +32,768, which wraps to -32,768 in 16 bits and flips the sign of the coherent sum and of the
pointing error. Negating -128 is also not representable in the 8-bit sample path. So the inputs are
clipped before calibration and the calibration output is saturated again after the shift, and with
samples limited to +/-127 the accumulator's worst case of 32,512 cannot overflow.

The power of a coherent word is at most 2 x 32,768^2 = 2^31, which fits 32 bits unsigned but not signed,
so the sum of the two squares is formed unsigned. ``-32,768`` is a legal coherent value, and the signed
multipliers square it to exactly 2^30.

Cycle budgets
-------------

A search checks one segment against all 256 hypotheses, in passes of ``LAGS`` hypotheses.

========================================= ======================= ==========================
phase                                     cycles                  at ``LAGS`` = 32
========================================= ======================= ==========================
frame: dump, clearing and replica preload 2 x LAGS                64
correlation                               256                     256
pass                                      2 x LAGS + 256          320
search                                    ceil(256 / LAGS) passes 8 x 320 = 2,560
========================================= ======================= ==========================

Consecutive searches within a dwell start exactly 2,560 cycles apart while ``fe_valid`` stays high,
because the next segment is captured during the search and the next pass's sample fetch and replica
preload run in the frame with the dump. The bench prints ``FIGURE search_cycles``, the interval between
the starts of consecutive searches within one dwell, and its limit is 2,560. The bench check gave 2,560
for every pair of searches in every run without gaps.

The search length ceil(256 / LAGS) x (256 + 2 x LAGS) decides which ``LAGS`` can be built.

====== ======== ====== ======== ==========
LAGS   passes   pass   search   2,560
====== ======== ====== ======== ==========
24     11       304    3,344    missed
25     11       306    3,366    missed
26     10       308    3,080    missed
27     10       310    3,100    missed
28     10       312    3,120    missed
29     9        314    2,826    missed
30     9        316    2,844    missed
31     9        318    2,862    missed
32     8        320    2,560    met
33     8        322    2,576    missed
34     8        324    2,592    missed
35     8        326    2,608    missed
36     8        328    2,624    missed
37     7        330    2,310    met
38     7        332    2,324    met
39     7        334    2,338    met
40     7        336    2,352    met
====== ======== ====== ======== ==========

Only 32 and 37 to 40 meet the search time. The block is built with ``LAGS`` = 32, and ``IDENT`` reports
it. ``LAGS`` cannot go below 32 without missing the search time, and 40 would add a quarter to the lag
array, about 6,000 cells, to a design that synthesis already puts above the statement's 31,000 cells
(see Cell budget). A larger ``LAGS`` would also move the search interval and with it the Doppler alias
spacing.

Dwell turnaround
~~~~~~~~~~~~~~~~

Between two dwells the final dump, the detector scan, the detection test, the next NCO word, ``settle``
and a fresh capture at the new bin sit between the last search of one dwell and the first of the next.
This turnaround is not a search, so it has no limit. It is printed as ``FIGURE dwell_turnaround``, the
interval from the start of a dwell's last search to the start of the next dwell's first search, minus
2,560. The steps below are counted from the RTL, with ``fe_valid`` high, from the start of the last
search, which comes 70 cycles into its first frame.

======================================================== ================== ======================
step                                                     cycles             end of step
======================================================== ================== ======================
rest of the last search's eight frames                   2,490              2,490
dump-only frame of the last pass                         68                 2,558
drain of the noncoherent update                          16                 2,574
detector scan                                            777                3,351
``dwell_done``                                           2                  3,353
detection test, running mean and NCO word to the pins    18                 3,371
settle wait in the sequencer                             ``settle`` + 5     3,376 + ``settle``
capture of the first segment, first frame to search 0    330                3,706 + ``settle``
======================================================== ================== ======================

The turnaround is therefore 3,706 + ``settle`` - 2,560 = 1,146 + ``settle`` cycles. The bench check
gave 1,186 in the workload run, whose ``settle`` is 40, and 1,151 to 1,186 over all runs, each
matching 1,146 plus the run's ``settle``.

Pointing latency
~~~~~~~~~~~~~~~~

The gimbal loop's phase margin needs the pointing error within 24 cycles of a detection, with the gimbal
controller ready. A detection raises ``dm_valid`` one cycle later. The discriminator needs 1 cycle for
the detection register, 17 for the division (16 iterations and the sign and saturation) and 1 for the
output register, so ``gc_valid`` rises 19 cycles after the detection, which leaves 5. The bench prints
``FIGURE pointing_latency``, the cycles from the detection to ``gc_valid`` in runs where ``gc_ready`` is
high, and its limit is 24. The bench check gave 19 in every run with a detection.

Floorplan
---------

The outline is a 3:2 rectangle with its long edges north and south, at 46% starting utilization. The
neighbours' floorplan is already set, so the outline was fixed at RTL freeze (commit f82d659) from the
synthesis of the frozen RTL, and later netlists keep it.

========================================= ===================================== ==================
item                                      size                                  area (um2)
========================================= ===================================== ==================
standard cells at synthesis               50,345 cells                          794,580
six 256x16 SRAMs                          236.8 x 118.78 um each                168,763
five 256x32 SRAMs                         416.64 x 118.78 um each               247,442
total                                                                           1,210,785
core at 46%                                                                     2,632,141
========================================= ===================================== ==================

A 3:2 core of 2,632,141 um2 is 1,987 x 1,325 um. The core snaps to whole rows (3.78 um) and sites
(0.48 um), which gives 1,984.32 x 1,323.00 um at 46.1%. The margins of 15.84 um east and west and
10.50 um north and south keep the cells on the routing grid (0.48 x 0.42 um) and make the die exactly
3:2, 2,016.00 x 1,344.00 um, or 2.7095 mm2.

The plan sized the outline from its estimate of 35,400 cells (640,000 um2) as 1,850 x 1,235 um. The
region coordinates below are the plan's, and the floorplan script scales them with the real core, by
about 1.07 in both directions.

Regions
~~~~~~~

The three lanes run west to east, azimuth in the north third, sum in the middle and elevation in the
south third, each about 410 um tall. The SRAMs stand in two columns, one at each end of the lanes. Their
signal pins are all on one long edge (the south edge as drawn), on Metal2, so they are placed in pairs,
the lower one mirrored about the x axis, with both pin edges facing a shared logic strip.

=================== ================== ==================== ========================================================
region              x (um)             y (um)               contents
=================== ================== ==================== ========================================================
west strip          0 to 140           all                  front-end registers, calibration, command registers
capture column      140 to 377         40 to 338            elevation ping and pong around a 60 um strip
                                       469 to 767           sum ping and pong around a 60 um strip
                                       877 to 1,175         azimuth ping and pong around a 60 um strip
lag lanes           420 to 1,210       thirds of the height lags 31 to 0 from west to east, dumping east
coherent column     1,250 to 1,667     40 to 159            elevation coherent buffer (mirrored), its strip above
                                       440 to 808           noncoherent buffer (mirrored) and sum coherent buffer,
                                                            around a 130 um strip
                                       850 to 1,188         azimuth coherent buffer (mirrored) and code memory,
                                                            around a 100 um strip
east strip          1,707 to 1,850     all                  detector, discriminator, handoff and pointing registers
north middle        over the lanes     along the north edge sequencer, registers, APB bridge
=================== ================== ==================== ========================================================

The capture strips hold each pair's input registers, read registers and hold cells, about 48% of a strip
by the estimate. The 130 um strip holds the sum lane's coherent update and the noncoherent update with
its two multipliers, and the 100 um strip holds the azimuth coherent update and the code generator. The
elevation buffer's strip above it holds the elevation coherent update. The code memory sits with the
azimuth coherent buffer, not inside a lane, because a capture pair and the code memory together would
need 436 um of a 410 um lane.

The sequencer and the bridge sit along the north edge in the middle, which puts the azimuth lane at about
60% local density against about 50% for the others (estimates). The ``clk`` pin is at the middle of the
south edge.

Keep-outs
~~~~~~~~~

Every SRAM has a 40 um hard halo on its three edges without pins. The strip that a pair's pin edges
face, and the channels between pairs, are partial placement blockages capped at 40% density, so that
the read registers and hold cells can sit next to the pins while general logic cannot fill the strips.
The floorplan script finds the SRAMs by instance name and places them with these orientations, halos and
blockages.

Pins
~~~~

Pins are placed by interface, close to the logic they serve.

======= ============================================================ ======= ========================
edge    ports                                                        count   layer
======= ============================================================ ======= ========================
west    ``fe_*``, each channel's inputs level with its own lane,      81      Metal3
        ``fe_valid`` and the command outputs by the sum lane
east    ``dm_*`` and ``gc_*``, beside the east strip                  90      Metal3
north   ``apb_*``, ``pclk``, ``presetn``, in the middle above the     84      Metal2
        bridge
south   ``clk`` and ``rst_n`` in the middle, ``scan_*``,              22      Metal2
        ``test_mode``
======= ============================================================ ======= ========================

Spare cells
~~~~~~~~~~~

The base carries spare cells so that a change after the base masks are made can be built in the metal
layers alone. Groups of control gates with their own tie cells stand on a grid over the whole core, fine
where the known changes (ECO A and ECO B) lie and coarse elsewhere. Spare scan flops stand only in the
cones that a known change needs registers in. The place stage creates them after global placement
(``flow/spares.tcl``) and writes them to ``place/spares.tsv``. The numbers below are the settings in
``flow/config.mk`` under Placement.

Cones of the known changes
^^^^^^^^^^^^^^^^^^^^^^^^^^

``make spare-cones`` synthesizes every module that ECO A or ECO B changes, before and after its patch,
and counts the difference twice. Yosys's generic gates count the change as the RTL states it, since no
mapping has restructured the logic yet. ABC then maps the module onto the spare masters alone, with
every enable unmapped into a multiplexer, as a spare flop must build it. The ECO stage's own copy
(Cell counts of the revisions) is given beside them.

=============================== ====== =================================== ======= ========= ================
module                          change generic gates (AND/OR/XOR/MUX/NOT)  flops   enables   ECO stage copy
=============================== ====== =================================== ======= ========= ================
``acq_detector``                A      196 (99/46/39/3/9)                  8       2         141 gates, 8 flops
``acq_sequencer``               A      7 (4/2/0/0/1)                       1       1         7 gates, 1 flop
``acq_registers`` and bridge    A      2 (1/1/0/0/0)                       0       0         13 gates
``acq_calibration_axis``, each  B      68 (32/14/22/0/0)                   0       0         not counted
=============================== ====== =================================== ======= ========= ================

ABC restructures a module as a whole, so its split by function is only useful where the change is a
large part of the module. In the sequencer it moves 42 NAND2 and 61 OAI21 for a change of seven gates,
and we read no split from it there. The detector's and the calibration's splits are these.

========== ================ =======================
function   ``acq_detector`` ``acq_calibration_axis``
           (ECO A)          (ECO B, each axis)
========== ================ =======================
NAND2      +90              +33
NOR2       +31              +3
INV        -18              +16
AND2       +5               +15
OR2        +6               +7
XOR2       +9               -21
XNOR2      +3               +19
MUX2       -4               -1
AOI21      +25              -9
OAI21      +10              +20
flop       +8               0
========== ================ =======================

A metal change cannot reuse the base's gates that its patch frees, because they keep their inputs tied
where they stand. The demand of a change is therefore its positive entries. For ECO A's detector that
is 179 gates and 8 flops, close to the 141 gates of the ECO stage's copy, which maps onto the whole
library with its three- and four-input cells.

Group mix
^^^^^^^^^

======================= ======================== ========= ===========
function                master                   per group inputs tied
======================= ======================== ========= ===========
NAND2                   ``sg13g2_nand2_1``       6         12
NOR2                    ``sg13g2_nor2_1``        3         6
INV                     ``sg13g2_inv_1``         2         2
AND2                    ``sg13g2_and2_1``        1         2
OR2                     ``sg13g2_or2_1``         1         2
XOR2                    ``sg13g2_xor2_1``        1         2
XNOR2                   ``sg13g2_xnor2_1``       1         2
MUX2                    ``sg13g2_mux2_1``        1         3
AOI21                   ``sg13g2_a21oi_1``       2         6
OAI21                   ``sg13g2_o21ai_1``       2         6
buffer                  ``sg13g2_buf_2``         1         1
delay                   ``sg13g2_dlygate4sd3_1`` 1         1
antenna diode           ``sg13g2_antennanp``     2         none
tie-low                 ``sg13g2_tielo``         6
tie-high                ``sg13g2_tiehi``         1
======================= ======================== ========= ===========

A group holds 31 cells in 264.9 um2. NAND2 leads the mix because it leads the detector's demand. NOR2,
AOI21 and OAI21 follow it, and XOR2 and XNOR2 take one each, since either serves the other through an
inverter and the calibration's rounding turns up as both. The detector's map frees inverters, but the
freed ones stay where they are, so each group keeps two for polarity. One MUX2 a group builds the
holding loop of a spare flop that needs an enable. The buffer drives a long net, the delay cell mends a
hold miss, and the two diodes mend antenna misses. The six tie-low cells hold the 45 inputs, at most
eight each (the library's fanout limit), and the tie-high cell is kept without load for a change that
needs a constant one. The masters are those of the plan's list, with no size changed.

ECO A's detector cone needs 15 groups for its 90 NAND2 (six a group), 13 for its 25 AOI21, 11 for its
31 NOR2 and 6 for its 12 XOR2 and XNOR2. The fine grid gives it 30 groups, twice that demand. The
register bank's part of ECO A, 20 gates and a flop, fits in one group. ECO B would need 22 XOR2 or XNOR2
for each axis, which is 11 groups, but it is a full-layer stepping and is not planned onto spares.

Regions and pitch
^^^^^^^^^^^^^^^^^

Each fine region is found from the placed registers of its cone after global placement: the box from
the 10th to the 90th percentile of their places in x and in y, widened by 20 um, so the regions follow
the design when it is placed again. A region gets a lattice at its pitch or a little below, so that it
fits the box exactly, and the coarse lattice covers the core apart from the fine regions. A lattice
point whose group (24 um wide, four rows) would come within 10 um of a halo, an SRAM or a fixed cell, or
within 40 um of a strip or channel, moves to the nearest clear point within half its pitch, or is
dropped. The wider margin keeps the mouths of the strips free for the clock leaves and hold cells of
the read registers. The groups are laid out on legal sites and stay fixed (``FIRM``), so the detailed
placer, which treats the strips as soft, moves other cells around them and never a spare into a strip.

================================= ============================================ ========== ========= =======
region                            cone registers                               pitch (um) groups    flops
================================= ============================================ ========== ========= =======
``detector``                      ``u_detector`` scan issue, peak, index,      50         30        12
                                  address and mean registers
``registers``                     ``u_registers``, ``u_sequencer`` status and  100        16        4
                                  pass, the bridge's ``response_data``
``calibration_azimuth``           ``u_calibration.u_azimuth`` sum whole parts  50         2         0
                                  and outputs
``calibration_elevation``         the same of ``u_calibration.u_elevation``    50         4         0
coarse                            the rest of the core                         240        31        0
================================= ============================================ ========== ========= =======

The groups are those of run P14.

The fine pitch comes from the detour that a spare costs. A fixed-size gate loses about 0.1 ns for each
100 um of detour, and ECO A's patch paths had +0.62 ns of slack in the full-layer runs. At 50 um no point
of a fine region lies more than 35 um from a group, so a gate of the patch travels at most about 70 um
there and back. A path through five levels of the patch then loses at most about 0.35 ns. The register
bank's part of ECO A is small and mostly a read-multiplexer bit, so it takes 100 um, where no point
is more than about 70 um from a group. The coarse pitch of 240 um serves changes that nobody knows yet
and keeps every point within about 170 um of a group. Run P14 measured 33, 56 and 155 um for the three
pitches.

In run P14 the detector region came out at x 1,029 to 1,322 um and y 640 to 889 um, at the east end of
the lag lanes and the mouth of the sum pair's strip, and the register bank at x 979 to 1,323 um and y 948
to 1,254 um. The third calibration stage does not sit in the west strip. Its output registers feed the
capture SRAMs' write data, so placement puts them in the azimuth and elevation capture strips (x 36 to
444 um and y 1,060 to 1,156 um, and x 54 to 532 um and y 218 to 287 um). No spare may stand in a strip,
so the calibration's groups stand only at the two ends of each strip, two for the azimuth axis and four
for the elevation axis. A metal change of the calibration would draw on the coarse groups as well.

Spare flops
^^^^^^^^^^^

A spare flop is ``sg13g2_sdfrbp_1``, a scan flop with reset, named ``spare_<region>_flop_<k>``. Its
clock pin is on the ungated ``clk`` net before the tree is built, so the tree hangs it on an ungated leaf.
Its reset is on the tree of the core's synchronized reset (the net after the reset synchronizer and its
test-mode multiplexer), on the nearest net of that tree with room under the fanout limit, so that
recovery and removal are timed like every other register's. Its data input is on a tie-low cell of its
group, its scan enable on ``scan_en``, and scan stitching puts it into the nearest ``clk`` chain. A
change that uses it rewires only its data input and its output, and an enable is a spare MUX2 that
holds the output.

ECO A adds 8 flops in the detector and 1 in the sequencer. The detector region gets 12, half again, and
the register bank 4, because a change of a status or control bit there needs a flop for each bit and the
other form of ECO A (Cell counts of the revisions) needs 11 flops. They stand beside the groups nearest
each region's centre. None stands east of x = 1,260 um, where the late east branch of the tree ends
(2,089 registers arriving at 1.640 ns on average in run R15), and none in the calibration, whose change
adds no flop. The flops are not ``dont_touch``. Gates and tie cells are.

Cost
^^^^

=================================== ============= ================ ==========================
item                                cells         area (um2)       power
=================================== ============= ================ ==========================
83 groups                           2,573         21,987           0.27 uW leakage
16 spare flops                      16            1,103            clock tree +0.16 mW
total                               2,589         23,090           about 0.16 mW
=================================== ============= ================ ==========================

The area is 2.0% of the placed standard cells of run P14. The gates' inputs never switch, so the groups
draw only leakage (typical corner, 3.2 nW a group). The spare flops add 16 clock pins of 2.9 fF each.
The tree was estimated with the spares present (``make clock-estimate`` on the clock-tree database) and
without them (``SPARE_CELLS=0``) on the same netlist. Runs C11 and C13 are the release 1.1 netlist
with and without spares, runs C14 and C15 the netlist with the revision code.

=============================== =============== =============== =============== ===============
figure (slow corner, no derate) C13             C11             C15             C14
=============================== =============== =============== =============== ===============
netlist                         release 1.1     release 1.1     revision code   revision code
spares                          none            as in P11       none            as in P14
``clk`` registers               7,712           7,728           7,712           7,728
insertion (ns)                  1.436 to 1.689  1.435 to 1.689  1.516 to 1.746  1.526 to 1.759
mean arrival (ns)               1.587           1.587           1.611           1.619
skew (ns)                       0.253           0.253           0.230           0.233
clock pin slew (ns)             0.128           0.128           0.127           0.127
clock-tree buffers              2,026           2,029           1,911           1,940
tree power (typical)            23.85 mW        23.98 mW        24.11 mW        24.27 mW
=============================== =============== =============== =============== ===============

On the release 1.1 netlist the spares leave the arrivals as they were (C13 equals trial T19 of run R15).
On the netlist with the revision code they make the latest register 13 ps later and the tree 29
buffers and 0.16 mW larger. The netlist itself moves the tree more than the spares do, and both trees
keep the clock targets of release 1.1 apart from the insertion delay, which stays listed. In run C12,
before the strips had their 40 um margin, a group at the mouth of the elevation capture strip pushed
the strip's clock leaf aside, and that tree estimated 1.527 to 1.803 ns with a clock pin slew of
0.164 ns.

Spare table
^^^^^^^^^^^

``make spare-list`` writes every spare of a database (``SPARE_DATABASE``, by default the placed one)
with its master, function, group, region, place and whether a change has used it. A gate is unused
while every input sits on a tie net, a flop while its data input does, a diode while it sits on no net
and a tie cell while it holds no pin but spares'. ``make views`` writes the same table of the final
database next to the abstract as ``acq_top_spares.tsv``, and ``make spare-picture`` draws the spares
over a database.

Gates are named ``spare_<group>_<function>_<k>``, where the group is ``<region>_<n>``, and tie cells and
diodes follow the same pattern (``tielo``, ``tiehi``, ``diode``).

Revision-code pairs
^^^^^^^^^^^^^^^^^^^

After global placement the place stage puts the eight pairs of ``u_registers.u_revision_code`` in one
row, bits 0 to 7 from west to east, each tie-high cell beside its tie-low cell. The row is the one
nearest the centre of the loads of the eight code nets (the register read multiplexer) that holds the
run clear of every blockage. The pairs are fixed (``FIRM``) and ``dont_touch``, and the tie step leaves
them alone, so a metal revision can move a bit's net to the other cell of its pair. The stage's log
gives each cell's place. In run P14 they stand at x 1,148 to 1,179 um and y 1,013 um.

Checks
^^^^^^

``make ci-floorplan`` holds the placed database to this plan. No spare may stand in an SRAM, halo,
strip or channel. Every group must have the mix above with its inputs on its own tie cells, at most
eight a tie, and every point of a region where a group could stand must lie within one pitch of a
group. Every spare flop must be clocked from ``clk`` through buffers alone, reset from the core's
synchronized reset through buffers alone, and have its data input on a tie and its scan enable on
``scan_en``, in the numbers above and west of x = 1,260 um. The eight revision-code pairs must stand
side by side, fixed and kept, within 50 um of the centre of their loads. ``make test-check-floorplan``
plants a spare in a halo, a spare flop with its reset tied high and a code pair moved apart, and the
check must find all three.

Clocks and resets
-----------------

============ ============ ================= ==========================================================
clock        period       mode              note
============ ============ ================= ==========================================================
``clk``      7.299 ns     ``func``          core, 137 MHz
``pclk``     20 ns        ``func``          APB, 50 MHz, asynchronous to ``clk``
both pins    50 ns        ``shift``         scan shift, 20 MHz
============ ============ ================= ==========================================================

The uncertainty is 0.22 ns for setup and 0.05 ns for hold in every mode, and timing is derated by 5% for
OCV. Port budgets count from the mean clock arrival at the port registers.

SRAM clock branch
~~~~~~~~~~~~~~~~~

The SRAM inputs need 0.85 ns of hold at the slow corner and 0.34 ns at the fast corner, more than a
flop's clock-to-output delay. The SRAM clock pins therefore hang on a branch of their own that arrives
about 0.5 ns before the flops' clock. The early clock puts the SRAM's capture edge 0.5 ns ahead of the
launching flop's edge, which takes that much off the hold requirement, and each of the 377 functional
SRAM inputs (address, data, enable and the two strobes) has a hold cell in the budget for the rest. The
same lead gives the read path 0.5 ns more, since the SRAM launches ``A_DOUT`` earlier. The write path
loses 0.5 ns, which it can afford because every SRAM input is driven straight from a register and the
SRAMs' setup requirement is small. Every ``A_DOUT`` goes straight into a register at the pins, with no
logic between.

Clock tree budgets
~~~~~~~~~~~~~~~~~~

The clock report (``make clock-report``) times the final database at each corner, with that corner's
extracted parasitics and without the OCV derates, and takes the arrival of the rising edge at every
clock pin. A group's insertion delay is its latest arrival and its skew is the spread from its earliest
to its latest arrival. The SRAM lead is the mean arrival at the ``clk`` registers less the arrival at
each SRAM clock pin. The clock gates form no group, since the registers behind them are counted.

=============================== ============= ============= =============
figure                          slow          typical       fast
=============================== ============= ============= =============
clk registers, insertion        at most 2.40  at most 1.50  at most 1.05
clk registers, skew             at most 0.50  at most 0.32  at most 0.22
clk registers, slew             at most 0.15  at most 0.15  at most 0.15
SRAM clock pins, lead           0.35 to 0.65  0.22 to 0.41  0.15 to 0.28
pclk registers, insertion       at most 1.00  at most 0.63  at most 0.43
pclk registers, skew            at most 0.30  at most 0.19  at most 0.13
pclk registers, slew            at most 0.15  at most 0.15  at most 0.15
=============================== ============= ============= =============

All figures are in ns. A group's slew is the worst slew at its clock pins, which sign-off holds to
0.15 ns at the typical corner and these budgets at every corner. A revision's clock pins may also be
at most 20 ps slower than the base's at each corner. The slow corner's other figures are the budgets, and
the typical and fast ones scale them by 0.63 and 0.43, the ratios of the mean ``clk`` arrival in run F1 (1.273 and 0.861 ns against
2.012 ns), because every cell and wire of the tree speeds up together. A ``clk`` skew of 0.5 ns is
about 7% of the period, which the register-to-register paths can give up. Insertion is held to a third
of the period, because the 5% OCV derates act on the clock paths below their common point and cost
about a tenth of that length in setup and in hold. The SRAM lead is the planned 0.5 ns within 0.15 ns.
Below 0.35 ns the hold cells on the SRAM inputs are no longer enough, and above 0.65 ns the write path
loses more than it can spare. The ``pclk`` budgets are loose, since the APB paths have 11.78 ns inside
the block, and they only catch a tree that has lost its balance.

Clock tree plan
~~~~~~~~~~~~~~~

Release 1.1 builds the ``clk`` tree from the plan below (``CLOCK_TREE=planned``). Release 1.0 was
built with the tree builder's stock choice, which offered it one buffer, ``sg13g2_buf_16``, for the root,
every level and every leaf. In run R3 that tree took 38.8 mW of the block's 101.9 mW, 1,640 of its 1,707
buffers were ``sg13g2_buf_16``, and its slowest register clock arrived 2.230 ns after the pin at the
slow corner. A leaf that drives eight flops over 60 um needs a fraction of that drive, and every oversized
leaf loads the level above it.

The tree has four parts. The register tree carries the 3,974 flops that no gate switches. The gate
tree carries the 27 clock gates. Each gate drives a subtree of its own, and the SRAM branch carries the
11 SRAM clock pins.

=================== ==================== ============================================================
level               cell                 load and wire
=================== ==================== ============================================================
root                ``sg13g2_buf_16``    at the ``clk`` pin on the south edge, drives the two trees'
                                         roots over up to 700 um of Metal4 and Metal5
register trunk      ``sg13g2_buf_16``    an H-tree of four levels over the whole core, one buffer in
                                         600 um at most, Metal4 and Metal5
register leaf       ``sg13g2_buf_4``     eight flops within 60 um, on the signal layers
gate tree           ``sg13g2_buf_16``    two levels, each leaf drives two gates within 200 um
clock gate          ``sg13g2_slgcp_1``   drives the root buffer of its subtree
gated subtree       ``sg13g2_buf_16``    two levels above the leaves (32 leaves under a lag group's
                                         gate), then ``sg13g2_buf_4`` leaves of eight flops
SRAM branch         ``sg13g2_buf_4``     one at each SRAM clock pin, on the tree net that gives the lead
balance             ``sg13g2_buf_2``     in front of a clock gate or a leaf buffer whose registers
                                         arrive early, else in front of one or two early registers
=================== ==================== ============================================================

The nets that drive buffers, gates or other nets of the tree (the trunk) are routed on Metal4 and
Metal5 only. The global router keeps the clock layers for such nets and routes the leaf nets on the
signal layers, so the short wires to the flops' clock pins stay on Metal2 and Metal3. Metal4 has a
quarter of Metal2's resistance, and with 600 um between buffers the trunk wire adds about 30 ps to a
stage.

The gated branches set the insertion delay. At the slow corner (placement parasitics of trial T13 in
runs/README.rst) a branch to a lag group takes the root (0.16 ns), two gate-tree stages (0.44 ns), the
gate (0.25 ns) and three subtree stages (0.53 ns), so 1.38 ns. The register tree alone would be about
1.25 ns, and the tree builder delays its root to match with ``sg13g2_buf_16`` delay cells of about
0.11 ns each. It counts them from its own estimate of the gated branches, so the count changes with
the placement. The clock-tree stage therefore times the built tree and takes out the delay cell next to
the register tree's root for as long as an ungated register is the latest one. The register tree then
ends no later than the gated branches.

The leaves are then evened out in the clock-tree stage itself, after the tree is legalized and before
routing, in two passes within a window of 0.18 ns that holds most registers. A leaf that arrives late
moves its input to an earlier net of its own branch. Early registers are delayed by ``sg13g2_buf_2``
cells, as whole groups where possible. A clock gate, and then a leaf buffer that drives only registers,
gets cells in front of its own input while its earliest register is before the window and its latest
stays inside it. A lag branch that the builder left early then takes one or two cells, where a cell for
each of its 256 registers would add about 0.5 mW. A register that is still early gets a cell of its own,
shared with one other register at most, and a leaf or delay cell whose clock pins see more than 0.13 ns
of slew is sized up one step. Routing spreads the arrivals by about another 0.1 ns, so the ECO stage
balances the routed tree once more in the same way, with a window of 0.26 ns that ends at the latest
register. A gated branch whose registers all come after the rest is first brought forward above its
gate, because one late branch would otherwise set the window for the whole tree. The cell that follows
a delay cell of the builder or of the balance on the gate's path moves up to that delay cell's input
net. This gives the targets of the planned tree at the slow corner: an
insertion delay of at most 1.60 ns and a skew of at most 0.30 ns, against 2.230 and 0.467 ns in
release 1.0.

================================================ ===================== ======================
figure                                           release 1.0 (run R3)  plan of release 1.1
================================================ ===================== ======================
clock-tree buffers and their nets, ``workload``  38.83 mW              at most 26 mW
total power, sign-off's ``power_mw``             101.92 mW             lower than 1.0
``clk`` register insertion, slow, no derates     2.230 ns              at most 1.60 ns
``clk`` register skew, slow, no derates          0.467 ns              at most 0.30 ns
SRAM clock lead, slow                            0.538 to 0.603 ns     0.35 to 0.65 ns
clock pin slew, every corner                     124 ps (slow, base)   at most 150 ps, and a
                                                                       revision at most 20 ps
                                                                       over its base
hold cells                                       292                   fewer
================================================ ===================== ======================

The skew target is met (0.284 ns in the base of run R22) and the insertion target is not (1.782 ns).
With the register tree's surplus delay cells out, the latest registers are partly those of the gated
lag branches, which take about 1.38 ns before routing, since each one-drive clock gate
(``sg13g2_slgcp_1``) drives a ``sg13g2_buf_16``, and the balance can only delay the early registers
up to them. Taking out every delay cell of the register tree (trial T18c) does not help, because the
gated branches then set the insertion alone. The ungated registers are late as well. ``make
clock-map`` draws the routed tree's slow-corner register arrivals over the die and tables them by tile
(``runs/acq_top_clock_arrivals.png`` and ``runs/clock_arrivals_slow.tsv``, run R15, release 1.1). The
registers in and beside the east SRAM column sit under the east branch of the register trunk, whose
nets, kept to Metal4 and Metal5, go round that column and carried up to 78% more capacitance when
routed than the estimate gave them. No net with room for another load lies within reach of those
leaves, so neither balance can move them up. Meeting the target takes a faster path through the clock
gates as well as a shorter trunk for the whole core, or a trunk that crosses the SRAM column on other
layers for the east.

The SRAM branch is built as in release 1.0. Each SRAM pin's buffer taps the tree net near the SRAM
whose arrival, with the buffer's own delay, is closest to the flops' mean arrival less 0.5 ns. The lead
does not delay any flop, because the branch buffers hang on existing tree nets and the flops' arrival
does not depend on them.

A register added by an ECO joins a leaf net of this tree (see New registers), never a balance cell's
net, so that the ECO cannot put a weak cell's slew on the clock pins.

Planned clock tree budgets
^^^^^^^^^^^^^^^^^^^^^^^^^^

The clock report holds a ``CLOCK_TREE=planned`` build to this table, which tightens the one above to
the plan. The typical and fast insertion budgets scale the slow one by 0.66 and 0.48, the ratios of the
latest register arrival in run R13. The skew of this tree does not scale with its arrival, because half
of the registers hang below clock gates, and the gates speed up less than the buffers from the slow to
the fast corner (run R13: skew ratios of 0.74 and 0.65 against 0.65 and 0.46 for the mean arrival), so
the typical and fast skew budgets stay those of the stock tree.

=============================== ============= ============= =============
figure                          slow          typical       fast
=============================== ============= ============= =============
clk registers, insertion        at most 1.60  at most 1.06  at most 0.77
clk registers, skew             at most 0.30  at most 0.32  at most 0.22
clk registers, slew             at most 0.15  at most 0.15  at most 0.15
SRAM clock pins, lead           0.35 to 0.65  0.22 to 0.41  0.15 to 0.28
pclk registers, insertion       at most 1.00  at most 0.63  at most 0.43
pclk registers, skew            at most 0.30  at most 0.19  at most 0.13
pclk registers, slew            at most 0.15  at most 0.15  at most 0.15
=============================== ============= ============= =============

Clock gates
~~~~~~~~~~~

Clock gates switch the lag array per group of eight lags, and the register banks that load rarely (the
APB settings, the working copies and the detector's latched results). All gates are the latch-based
library cell behind the ``acq_clock_gate`` wrapper, with the test enable on ``scan_en`` so that every
flop shifts in scan mode.

Crossings and resets
~~~~~~~~~~~~~~~~~~~~

The only crossings are in the APB bridge. The request, the acknowledge, the core reset level, its
acknowledge and the core's ready level each cross through a two-flop synchronizer (``acq_sync``). The
held address, data, direction, read data and error flag are not synchronized, because they are stable
whenever they are read (see APB bridge). They are constrained with a maximum delay of one period of the
receiving clock, which the synchronizer's second stage covers.

``rst_n`` and ``presetn`` are asserted asynchronously and released through reset synchronizers
(``acq_reset_sync``) on their own clocks, ``u_core_reset`` and ``u_apb_reset``. Every control register is
reset, except the APB bridge's request, its synchronizers and the other bridge flops listed in the APB
bridge section, which must carry a handshake across a reset of their own side. Datapath registers that
are always written before they are read have no reset either: the accumulators (cleared by the dump
shift), the sample trees and code delay lines, the SRAM address and write-data registers, the read
registers and code word, and the pipelines of the coherent and noncoherent updates, the multipliers and the
detector. A core reset alone returns every register, the sequencer and the outputs to their reset values and
ends any acquisition. An APB reset alone resets only the ``pclk`` side of the bridge. The APB bridge section
gives the rules that keep each side consistent when the other is reset, and the interface specification
gives the outcome at the pins.

A reset can be asserted at any instant, also just before a clock edge. The flops that it clears
asynchronously then change close to that edge, and through logic the change reaches other flops at different
times, so a flop that the reset does not clear could load a mix of old and new values or go metastable. The
design therefore keeps to one rule. No flop or SRAM input that keeps its value across a reset of its own
clock domain takes its data or load enable, through logic, from a flop that this reset clears
asynchronously. Two cases are allowed, a flop that the reset clears at a clock edge (``owed`` and
``launched`` in the bridge) and a data register that is reloaded before its next use (the SRAM address and
write-data registers, whose memory the reset keeps idle until then). ``make reset-crossings`` checks the
rule.

The SRAMs keep their contents through a core reset, but their enable and write flops are cleared at once,
so that no memory is accessed while the core is in reset. A core reset asserted just before the ``clk`` edge
at which a memory is written therefore makes its enable or write fall close to that edge, and the addressed
word can be left with its old value, the new one or an undefined value. The address and data that the SRAM
samples cannot change, because their registers have no reset, so every other word keeps its contents.

Power grid
----------

The grid has Metal1 rails along the standard-cell rows, horizontal Metal5 straps and vertical TopMetal1
straps, with the block's supply pins on TopMetal1. TopMetal2 is left to the chip. The Metal5 straps also
cross the SRAMs' Metal4 supply pins and connect to them. Each SRAM has its ``VDD!`` pins in a 38.8 um
band next to its pin edge and its ``VDDARRAY!`` pins over the array, and both join the core supply. So
every SRAM has at least one Metal5 supply strap across each of the two bands and one ground strap across
it, whatever the regular strap pitch.

The static IR-drop limit is 3% of the supply on each rail. At the chip level the drop from the pads to
the block's pins adds to the drop inside the block, so the 3% is shared between the levels. The block is
signed off against 3% at its own pins, and its measured drop is handed to chip integration so that the
chip grid is held to the remainder.

The chip feeds the block from TopMetal2, so the drop is computed with the block fed only where the chip's
straps would cross its TopMetal1 pins, not along the whole length of every strap. We assume one VDD and
one VSS strap of TopMetal2 every 300 um, east to west, which gives 104 feed points a rail
(``flow/power_sources.py`` writes them into the sign-off configuration). Feeding every strap end to end
would hide the drop along the straps. Run F1 gave 0.34% (4.04 mV) with these points.

Antennas
--------

The flow repairs antennas with OpenROAD's ``check_antennas`` and ``repair_antennas``. They read each
SRAM pin's gate area from its LEF, but they see neither the SRAM's own wires and gates nor the layer on
which a diode or a driver joins a net. An SRAM input's own Metal2 takes up to 35% of the kit's
cumulative ratio of 200 (the LEFs give ``A_ADDR[5]`` a ratio of 70.2, and ``A_ADDR[4]`` 12.2 um2 of
Metal2 on 0.20 um2 of gate, a ratio of 61.6), so a net into an SRAM can pass the flow's check and
still break the rule in the GDS. A new route moves such faults from net to net, so the repair is made
independent of the route.

The route stage gives every SRAM input, and every cell input that an SRAM output drives, an
``sg13g2_antennanp`` of its own within 30 um (``MACRO_DIODE_DISTANCE``), after the repair at global
route and before the final global route. That is 1,566 pins in the base: the 1,310 inputs of the 11
SRAMs and the 256 loads of their outputs. The legalizer can push a diode out of reach where the rows
are full, and such a pin gets another diode, for up to three rounds. The base and electrical ECO stages
and the functional ECO stage add a diode for any such pin that their repair or patch put on a new net.
Each of these stages writes ``macro_diodes.rpt``, each pin with the distance to its diode, and stops
on a pin without one. The metal-only ECO stage does not add them.

Sign-off also checks antennas with ``check_antennas``, so ``make antenna-strict`` stands in for it on
each revision's GDS. It runs a copy of the kit's antenna deck, made strict at run time, on the GDS with
the SRAM layouts. In that copy a diode or a driver counts for a layer only once that layer or a lower
one joins it to the gate, so every gate is held to the ratios without a diode. Items of the cumulative
metal rules up to a ratio of 220 stand against the limit of 200 and are listed. Every other item
fails, a via item included.

Scan
----

Every flop is a scan flop, and the SRAMs are outside the chains. Chains are per clock domain, eight
balanced chains on ``clk`` (``scan_in[7:0]``) and one on ``pclk`` (``scan_in[8]``), so no chain mixes
clocks and no lockup latch is needed. The chains are stitched after placement, in placement order, and
``scan_out`` is tied low until then. In ``test_mode`` the reset synchronizers pass the reset pins
straight through, so the tester controls the resets.

No chain ends on a synchronizer's first stage. Each first stage is followed in its chain by its own
second stage, so its output keeps a single short net and never drives a port.

Every chain ends on a register with a reset, so that ``scan_out`` is known once reset has acted. About
three registers in five have no reset, and whole stretches of a chain through the lag array have none,
so the stitch moves the last register with a reset in each chain to its end.

The chain lengths are set by scan insertion and checked by the scan shift simulation, which runs on the
final netlist with the delays of the final database at the slow and at the fast corner. Without delays
the simulator lets a register behind more clock buffers than its neighbour take the neighbour's new
value at the same edge, so a chain behind a built clock tree would lose bits that the layout keeps.
The lengths are not yet recorded here.

Timing budgets
--------------

At the slow corner (1.08 V, 125 C), after the 0.22 ns setup uncertainty:

================================ ================================== =================================
path                             budget                             available inside the block
================================ ================================== =================================
register to register             7.299 - 0.22 ns                    7.08 ns
SRAM read into a register        5.19 ns access, 5.45 ns derated    7.08 ns plus the 0.5 ns lead
front-end input or output        4.75 ns outside                    2.33 ns
demodulator input or output      2.9 ns outside                     4.18 ns
gimbal controller                3.65 ns outside                    3.43 ns
APB input or output              8 ns of the 20 ns ``pclk``         11.78 ns
================================ ================================== =================================

The targets hold at the fast corner too. At the slow corner a 16-bit adder with its input select and
output register fits one cycle, but a 16x16 multiplier needs at least two pipeline stages, and a 32-bit
add followed by a compare needs care. The 32-bit saturating adds are split over two stages where
synthesis shows the need.

Each revision's slow and fast timing models must agree with timing of its own final database at the
same corner, with the same extracted parasitics and without OCV or uncertainty, within 10 ps or 2% of
the database's value, whichever is larger. ``make check-liberty`` compares every setup and hold
constraint at an input, every clock-to-output delay and every output transition at each load of the
model's tables. The model's output tables count the pin's own net capacitance, so a table entry is
compared with the database at that entry's load less the pin capacitance. The setup of ``rst_n`` and
``presetn`` is the recovery check of their reset synchronizers.

The clock-to-output tables are written in two steps. ``write_timing_model`` reads each output buffer's
own table at the lumped load, which leaves out the resistance of the net between the buffer and the
port (40 to 70 ohms, most of it in the two vias up from Metal1). In run R1 that left the fast model's
fall transitions at 0.3 pF up to 17.7 ps short, and its delays up to 15.2 ps. ``flow/model_outputs.py``
therefore times every output of the database at each load of the tables and moves each entry by its
difference from the model as a timer reads it. For these tables the check repeats the same kind of
timing in a session of its own, so it shows that every entry was retimed and is read at the right load,
not that a second method agrees. The setup and hold constraints at the inputs stay as
``write_timing_model`` wrote them.

Cell budget
-----------

The plan's estimate was made before the RTL. The library has no full-adder cell, so adders and
multipliers cost four to five cells a bit. The estimate was 14% above the statement's 31,000 cells, with
about 5,400 flops.

================================================= ===========
unit                                              estimate
================================================= ===========
lag array, 192 accumulators with dump shift       22,000
sample trees and code delay lines                 800
calibration, eight 8x10 products                  3,000
front-end registers, capture, AGC                 900
code generator                                    400
coherent update                                   800
noncoherent update, two 16x16 multipliers         2,500
detector                                          800
discriminator                                     1,600
sequencer                                         800
APB bridge and registers                          1,400
SRAM input hold cells                             400
total                                             35,400
================================================= ===========

The first synthesis of the RTL (Yosys with generic mapping to the IHP library at the typical corner,
SRAMs as black boxes) gives these counts by unit. They are estimates too, because the flow's own
synthesis, scan insertion and buffering change them.

================================================= ===========
unit                                              cells
================================================= ===========
lag array, with sample trees and code delay lines 24,317
capture                                           637
code generator                                    387
coherent update, three lanes of 814               2,442
noncoherent update, two multipliers of 1,151      3,525
detector                                          977
search control                                    1,064
front end                                         156
calibration                                       3,714
sequencer                                         3,279
discriminator                                     2,166
handoff and pointing outputs                      480
registers                                         986
APB bridge                                        401
whole block, synthesized as one                   about 44,200
================================================= ===========

The whole block synthesized as one gives 44,209 cells, 6,986 of them flops, which is fewer than the sum
of the units because synthesis across the unit boundaries removes some logic. The flow's own synthesis,
which maps adders to a parallel prefix network, gave 54,947 cells including buffers. The figure that
counts against the limit is the ``logic_cells`` of sign-off, which has not been run yet.

The count is well above the statement's 31,000 cells and the plan's 35,400. There are three reasons.
The library has no full-adder cell, so every adder bit costs four to five cells, and the design has
many adders. The lag array alone, with 192 16-bit accumulators and their dump shift, is 24,317 cells.
Every flop of the library has a reset pin, so flops are large even where the RTL has no reset. ``LAGS``
stays at 32, because it cannot go below 32 without missing the 2,560-cycle search, and 40 would add about
6,000 cells. The planned size in this specification is therefore corrected to the measured one, about
44,200 cells at synthesis. The sign-off limits set ``cells`` to 62,000, twice the statement's figure,
and the size check allows 1.5 times that in ``logic_cells``, which leaves out buffers and ties.

ECO readiness
-------------

Both ECOs arrive after netlist freeze and are applied to the routed base, with the clock tree and the
placement of untouched cells frozen, at most 250 added or moved cells each, and new flops on existing
clock leaves and scan chains.

ECO A adds a second scan of the noncoherent buffer to the detector. It finds the strongest hypothesis
more than one index away from the peak, and a dwell passes only if the peak also exceeds twice that
value. A status flag is set when this test rejects a peak. The second scan reads one value a cycle and
lengthens the dwell turnaround by about 256 cycles, which has no limit.

ECO B changes the calibration's shift stage in both difference channels from truncation to round-half-even,
ahead of the same saturation. The rounding needs the eight bits below the shift and the bit above them.
Those eight bits of each of the four sums are kept as scanned registers in the base, because
synthesis would otherwise remove them as unused, and rebuilding them with the low bits of their adders
would take the ECO past 250 cells. Both ECOs are counted again on the synthesized netlist before netlist
freeze.

The detector and calibration regions (east strip and west strip) keep their local density below 60%, and
their clock leaves keep at least two spare loads under the fanout limit of 8, for the new flops. The ECO
scripts, patches and sign-off configurations are written while the base closes.

Revisions
---------

Revisions A and AB are built from the frozen base. The base's RTL, bench, model and scripts stay as
they are, so the base database can always be rebuilt, and each ECO is a set of patches in ``eco/``.

============================ =================================================================
file                         contents
============================ =================================================================
``eco/a/rtl.patch``          ECO A in ``acq_detector``, ``acq_sequencer``, ``acq_registers``
                             and ``acq_top``, and the revision code 0x11
``eco/a/model.patch``        the non-adjacent test in the reference model and its flags in the
                             case files, and ``REVISION`` 0x11
``eco/b/rtl.patch``          ECO B in ``acq_calibration_axis``, and the revision code 0x20
``eco/b/model.patch``        round-half-even in the reference model, and ``REVISION`` 0x20
``eco/a/bench.patch``,       the bench runs ``sidelobe`` and ``rounding`` with their cases
``eco/b/bench.patch``
``eco/generate_patches.py``  writes the four RTL and model patches from the base sources
``eco/compare_netlists.py``  compares a revision's synthesized netlist with the previous one
============================ =================================================================

The RTL and model patches are generated, never edited by hand. Each edit in the generator replaces text
that must occur exactly once in the base, so a base that has moved under an edit stops the generator
instead of giving a patch that does something else. ECO B's patches are made on the base with ECO A
applied.

``flow/revisions.mk`` builds each revision in its own folder. ``make eco-a-src`` copies ``rtl/``,
``tb/``, ``model/``, ``tests/`` and ``design.json`` to ``build/eco_a/src`` and applies the A patches in
the order RTL, model, bench. ``make eco-ab-src`` does the same in ``build/eco_ab/src`` with the A and
then the B patches. A patch that does not apply stops the build, and nothing is left in the revision's
folder. A bench patch that has not been written yet is reported as absent and skipped. The revision's
``design.json`` names the copied files by their paths from the project root and adds the revision's
bench runs (``+test=sidelobe`` from A on, ``+test=rounding`` in AB). The bench opens its cases relative
to the project root, where sign-off runs it, so the copy is pointed at the revision's own cases.

``make eco-a-synth`` synthesizes the revision with ``flow/synth.tcl`` and the base's settings into
``build/eco_a/synth``. ``make eco-a-count`` compares that netlist with the base's, and ``make
eco-ab-count`` compares AB with A, by unit and register, and fails when the units grow by more than 250
cells. ``make eco-a-layout`` runs the ECO stage (``flow/eco_revision.tcl``) on the base's final
database with the revision's netlist, and ``make eco-a-gds`` writes the revision's GDS and views by the
base's rules. The sign-off configurations ``signoff/acq_top_eco_a.toml`` and
``signoff/acq_top_eco_ab.toml`` include the same locked limits as the base. Their ``[frozen]`` table
starts from the previous revision's final database and keeps the clock tree, the pins and their order,
the outline and the placement of every untouched cell. Goals hold ``cells_added`` and ``cells_moved``
to 250 each.

ECO A, non-adjacent peak test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface specification defines the test. The detector holds the peak and its index at the end
of its scan, so it reads the noncoherent buffer a second time straight after, and ``scan_done`` waits
for the end of this second scan. The sequencer then finds the reject flag settled when it applies the
detection test, and a dwell passes only when it meets the threshold and is not rejected.

The second scan reads one hypothesis a cycle. It needs no multiplier, so the three-cycle spacing of the
first scan is not needed, and the noncoherent buffer's single port is free: the dwell's dumps have
ended, and the memory windows are closed while ``busy`` is set. The scan uses the first scan's issue
logic, address register, SRAM input register and read register, and the coherent buffers are read at
the same address and ignored. A ``checking`` flag toggles on each read of hypothesis 255, so it is set
for exactly the second scan. It keeps the issue running past the first scan's last address, holds the
spacing counter at zero, and holds the first scan's read strobe and ``scan_done`` low. The peak, the
mean total and the latched products therefore do not change, and the borrowed multipliers get no
operands.

For each value ``v`` the detector compares ``{v, 0}`` with ``{0, peak}`` in 33 bits, and a value whose
double reaches the peak sets a sticky reject flag unless its hypothesis is adjacent. ``scan_start``
clears the flag. Adjacency needs no subtractor. A cycle after each read of the second scan, a flag is
set when the read's address equals the peak index, and the flags go down a three-stage shift register
(``check_peak``). The addresses rise by one a cycle, so when hypothesis ``h`` is compared the flags of
``h + 1``, ``h`` and ``h - 1`` are in stages 1, 2 and 3, and the value is adjacent when any of them is
set. Nothing is read just before hypothesis 0 or just after 255, so those flags are 0 and the window
does not wrap. For a peak at hypothesis 40, the compare of hypothesis 41 sees the flag of 40 in stage
3, and the compare of hypothesis 42 sees none. No second maximum is stored.

The flag is taken from the address a cycle after the read, because a peak at the first scan's last
hypothesis is latched one cycle after the second scan's first read. A flag taken at the read itself
would compare hypothesis 0 with the previous peak index, and a dwell with its peak at 255 and a value
above half at 0 would pass.

In the sequencer the threshold compare also reads the reject flag. ``pass`` is set when the threshold
is met and the flag is clear, and a dwell that meets the threshold with the flag set sets
``STATUS.sidelobe_rejected``. The state machine and its transitions are those of the base.

==================================================== ========= ==========
step, counted from the issue of the first scan's      cycles    end
hypothesis 255
==================================================== ========= ==========
spacing counter runs out, issue of hypothesis 0         3         3
255 more reads, one a cycle                             255       258
==================================================== ========= ==========

The rest of the pipeline to ``scan_done`` is that of the first scan, so ``scan_done`` and the decision
come 258 cycles later than in the base, for every dwell. The sign-off bench run ``+test=workload`` of
revision A printed ``FIGURE dwell_turnaround`` 1,444, against 1,186 on the base, which is 1,146 +
``settle`` (40) + 258. Searches and the pointing latency are not affected, so
``bench_max_search_cycles`` keeps its limit of 2,560.

An abort during the second scan is taken like one during the detector scan. The dwell runs to the end of
the second scan, up to about 1,118 cycles (860 + 258), and the acquisition then ends with ``aborted`` and
without outputs. The detection test is not applied to the aborted dwell, so the result registers keep the
last completed dwell and ``STATUS.sidelobe_rejected`` keeps its value, whatever the second scan found.

The second scan runs after every dwell, not only after one that meets the threshold, because of the
ECO's cell limit. Waiting for it only after a passing dwell needs a sequencer state that waits after
the threshold compare. Any change to the transitions changes the next-state function of the whole
state register, and the ECO stage then copies its complete transition logic. On run F1's layout the
ECO stage added 254 cells for that version before repair, over the limit of 250, and about 65 of them
were the sequencer's. The version described here leaves the state register untouched and costs 258
cycles a dwell.

ECO A adds eight flops in the detector (the second-scan flag, the three-stage read strobe, the
three-stage peak-index flags and the reject flag) and one in the sequencer (the status flag), with the
comparator and the address compare. The flops join the detector's and the sequencer's clock leaves
and scan chains.

ECO B, round-half-even calibration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The third calibration stage of each difference axis rounds from the eight fraction bits of the second
stage's sums, which the base keeps as registers (``u_calibration.u_azimuth`` and ``u_elevation``,
``sum_i_fraction`` and ``sum_q_fraction``). The increment is ``f[7] and (f[6:0] != 0 or w[0])`` on the
whole part ``w``, and it is added ahead of the same saturation to [-127, 127]. The whole part reaches at
most 508 in magnitude, so the 11-bit sum cannot overflow. ECO B adds no flop and no cycle. Its cells go
into the third stage of ``u_calibration.u_azimuth`` and ``u_calibration.u_elevation`` in the west strip,
between the existing sum and output registers.

Cell counts of the revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage's patch step (``scripts/eco_patch.py`` as ``flow/eco_revision.tcl`` runs it) on run F1's
final database, with revision A synthesized from run F1's RTL and this commit's A patch, added 170
cells for A before repair, 9 of them flops. It copies only the logic in front of the registers whose
function has changed, and it reuses layout nets that compute the same function.

============================================== ========= ======= =====================================
part of ECO A                                   gates     flops   registers fed
============================================== ========= ======= =====================================
33-bit compare, adjacency and reject flag       113       1       ``check_reject``
peak-index compare                              15        3       ``check_peak``
second-scan flag, strobes, issue and spacing    13        4       ``checking``, ``check_stage``,
                                                                  ``issuing``, ``spacing``,
                                                                  ``read_stage[1]``, ``scan_done``
``STATUS`` bit 16 read path                     13        0       ``response_data[16]`` of the bridge
threshold result and status flag                7         1       ``pass``,
                                                                  ``status_sidelobe_rejected``
total                                           161       9
============================================== ========= ======= =====================================

The form of A with a sequencer state that waits for a pass-only second scan added 254 cells on the
same database (243 gates and 11 flops), mainly the sequencer's transition logic, a nine-bit index
difference for the adjacency test and the same compare. ``make eco-a-count`` on the same two netlists
finds the units growing by 211 cells (``u_detector`` by 173, ``u_registers`` and ``u_sequencer`` by 16
each), within the 250 of the ECO. That count is an estimate, because ABC restructures a changed unit as
a whole, and the count that binds is the ECO stage's on the layout. ECO B changes only the 32 output
registers of the third calibration stage.

Note that revision A rejects a dwell in which every hypothesis has the same value, such as the
full-scale calibration case with an all-ones code, because the peak then has an equal value outside
its neighbours.

Functional ECO stage
~~~~~~~~~~~~~~~~~~~~

A functional ECO is applied to the routed final database of the previous revision, never to a new
placement. ``flow/eco_revision.tcl`` reads that database (``INPUT``), the synthesized netlist of the
previous revision (``BASE_NETLIST``) and that of the new one (``NETLIST``), and writes the patched
database, its netlist, its DEF and its reports into ``STAGE_DIR``. The netlist work is done by
``scripts/eco_patch.py``, which the stage calls with a dump of the layout's cells, pins and ports.

Finding the change
^^^^^^^^^^^^^^^^^^

Registers keep their names through synthesis, scan insertion and the layout, so every register
input, SRAM input, clock-gate input and output port is a sink that can be matched by name between
the two synthesized netlists. Each sink's fan-in cone is reduced to a structural identity over its
cut points (register outputs, ports, SRAM outputs and clock gates), which ignores buffers, sizes,
inverter pairs and swaps of like inputs. Sinks whose identities differ are then proven in Yosys, and
only those that are not proven equal count as changed. Registers that exist only in the new netlist
are new. No list of registers is kept by hand. For ECO A on run F1, 778 sinks differ in structure, 28
of them in function, and 11 registers are new.

Building the patch
^^^^^^^^^^^^^^^^^^

The cone of every changed and new sink is copied from the new netlist into the layout, and the copy
stops wherever the layout already carries the same function:

1. At a net of the same structure (for example a decoded state that synthesis built the same way).
2. At a net of the same function in another structure. Every layout net and every cone net is
   simulated over 8,192 random vectors at the cut points, nets with equal or opposite signatures are
   paired, and each pair is proven in Yosys before it is used. An opposite net is used through one
   inverter.

Among the layout nets that qualify, the nearest one with spare fanout (eight loads at most) is taken.
The copied gates are then mapped again by ABC as one netlist, against a copy of the Liberty in which
every cell has an area of 1, because the limit counts cells and not area. The mapped nets are
compared with the layout once more, and mapping and matching alternate until neither gains. Gates
that the old cones leave without a load are removed.

Note that ``equiv_simple`` proves each point on the assumption that all the others hold. The script
therefore proves a set of pairs again without its unproven members until every remaining pair is
proven, and uses only such a set.

Before the edits are written, every changed or new sink of the patched layout is checked against the
new netlist, by structure or else by a proof in Yosys, and every other sink against the layout as it
was. A mismatch stops the stage.

New registers
^^^^^^^^^^^^^

A new register becomes a scan flop of the base's kind (``sg13g2_sdfrbpq_1``) with the RTL's name. It
joins the nearest leaf net of its clock that is driven by a leaf buffer of the clock tree and has fewer
than eight loads, because Liberty's fanout limit of 8 binds the clock too, so the clock tree gains no
cell. A leaf net carries only register clock pins. Its buffer must have at least the drive of the tree's
sink buffer, which is the cell that drives most of the register clock pins on the tree's leaf nets, and the buffer's input must
come from the clock pin, a clock gate or another buffer of at least that drive. Drive is the output's
``max_capacitance`` in the slow Liberty. A balance cell, a repair buffer or a delay cell therefore never
takes a new flop, and neither does an SRAM branch buffer, whose net carries a macro. When no leaf
qualifies, the stage stops with an error. The leaf is chosen first from the register's target, the
centre of what it connects to, and again once the register is placed: the placer may put it in a
free run far from the target, and a leaf net stretched to reach it would slow its clock pins. The
stage then joins it to the qualifying leaf whose buffer is nearest to the placed register, among
those with fewer than eight loads, and writes each choice to ``clock_leaves.rpt``. The register is
stitched into the scan chain of that clock nearest its target, between two neighbours, and the chain order is written to ``scan_chains.tsv`` for the scan
shift simulation. ``changes.rpt`` names each new register's first leaf net, its buffer and the buffer's
cell, and ``clock_leaves.rpt`` the leaf that it keeps.

Placement, repair and routing
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each new cell is placed at the centre of what it connects to, in the nearest gap of fill cells that is
wide enough, and only the fill under it is removed. Every cell of the start database is locked while
the detailed placer legalizes the new ones. During repair, every start cell and net that the patch did
not touch is ``dont_touch``. The cells on the joined nets stay free, because the resizer cannot put a
buffer in front of a ``dont_touch`` pin. Setup repair runs only when a path through the patch misses,
so that it does not size start cells for misses of the start database.

The wires of every net whose pins changed or moved are destroyed, and the nets are routed again with
an incremental global route and a detailed route. When the router stops on a pin without an access
point (DRT-1231), that net's wires are destroyed too and the route starts again. Antenna repair and
detailed routing repeat up to three times, and fill is placed last. The repair cells and antenna
diodes are renamed under the revision's prefix.

Names
^^^^^

The patch names its cells and nets ``ecoN_<number>`` and the repair's cells ``ecoN_repair_<number>``,
where ``N`` is the first number that the layout does not use yet (1 for ECO A on the base, 2 for ECO
B on A). New registers keep their RTL names.

Results and exit
^^^^^^^^^^^^^^^^

=======================  ============================================================
File                     Contents
=======================  ============================================================
``acq_top.odb``          patched database (``acq_top_failed.odb`` when the stage fails)
``acq_top.v``            netlist without fill
``acq_top.def``          DEF of the patched database
``changes.rpt``          changed sinks, new registers, clock leaves, matches, counts
``added.txt``            names of the new cells
``removed.txt``          start cells that the patch removed
``resized.txt``          start cells that the repair sized
``moved.txt``            start cells that moved without a new size
``summary.rpt``          counts, markers, antennas, slack, run times
``setup_paths_eco.rpt``  worst setup paths through the patch
``hold_paths_eco.rpt``   worst hold paths through the patch
=======================  ============================================================

The stage fails on an unmatched name, a cone input that the layout lacks, a sink that the self-check
rejects, a new register without a qualifying clock leaf, router markers, antenna violations, electrical violations, or any setup or hold violation of
the whole design with extracted parasitics. The last rule is that of sign-off, which takes the
database as it stands, so a revision on a base that misses timing fails here as well. The slack of the
paths through the patch is reported apart for that case.

Metal-only ECO stage
~~~~~~~~~~~~~~~~~~~~

Revision A can also be built as a metal-only change on the spare cells of the base. With
``ECO_A_STAGE=metal``, ``make eco-a-layout`` runs ``flow/eco_metal.tcl`` in place of the functional
ECO stage, and ``signoff/acq_top_eco_a_metal.toml`` signs the result off. The default stays ``full``
until the metal-only revision passes sign-off. Revision AB is built by the functional stage on
whichever revision A was built.

The stage reads the same three inputs as the functional stage and builds the patch with the same
code (``build_patch`` in ``scripts/eco_patch.py``, called from ``scripts/eco_spares.py``). Two steps
differ. ABC maps the copied gates onto the spare gate masters only (NAND2, NOR2, INV, AND2, OR2,
XOR2, XNOR2, MUX2, AOI21, OAI21 and the buffer), and a new register stands for a spare flop, so only
its data input and its output are connected. An enable therefore comes out of the mapping as a loop
from the flop's output back through a multiplexer or an AND-OR pair to its data input.

A group holds six NAND2 but one AND2, so ABC is given a cost for each master instead of the unit
area of the functional stage. A master costs the square root of how much rarer it is among the spares
than the commonest one (NAND2 1.0, NOR2 1.41, INV, AOI21 and OAI21 1.73, the others 2.45 with the
group of the base). When the mapping needs more of a master than there are unused spares of it within
100 um of the patch's cells, its cost is doubled and the patch is built again, up to four times.

Spares and their assignment
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Spares are found in the database by the ``spare_`` prefix of their names and by their masters. A
spare gate is unused when every input sits on a tie net, and a spare flop when its D input does. The
patch's cells are assigned master by master, all at once, to the unused spares with the least sum of
squared distances from their targets (a minimum-cost assignment, not the nearest spare for each cell
in turn). Squares keep the assignment from sending one cell far away so that the others sit a little
closer, because the delay of a long net on a fixed small gate grows faster than its length. A target
starts at the centre of what the cell connects to. After each round it moves halfway
towards the centre of the cell's fan-in and fan-out as assigned, and after at most ten rounds the
round with the least sum of squared distances from those centres is kept. We take half steps because
with full ones neighbouring cells chase each other from round to round. The loads of a net that the
cell drives all count towards that centre. On a base net that the cell only reads, the wire already
reaches every pin, so only the pin nearest to the cell counts. Aimed at the centre of all the pins
instead, a NAND2 of the STATUS read decode went to the far end of a register's net in the east
strip and cost 1.5 ns (runs MA2 and MA3).

A spare flop keeps its clock, reset, scan input and scan enable. The stage stops when the spare's
clock or reset net does not carry the same function as the new register's pin in the new netlist, so
a register of a gated branch or with another reset cannot take a spare of the ungated tree.

Edits
^^^^^

A used gate leaves its tie nets, and a used flop only the tie net on D. A flop's output stays on the
net that its scan chain reads, and the patch's loads join that net. A constant of the patch comes
from the nearest tie net of its value with room under the fanout limit of 8. A base gate that the
change leaves without a load keeps its place and its output net, and its inputs move to the nearest
tie-low net, so that it does not switch. Spares and their tie nets are ``dont_touch``, and the
database refuses a connection to a ``dont_touch`` pin (ODB-0369), so each edit drops the attribute
and sets it again. The revision code is then set as in the functional stage, by moving each changed
bit's net to the other output of its pair (``flow/revision_code.tcl``). Dead gates and constants are
never tied to a net of a code pair, which the move would carry along.

The functional stage buffers a base net that the patch fills past the fanout limit, but a metal-only
change has no cell to add. In run MA4 the patch joined two spare inputs to ``gain22388/X``, which
had seven loads already. After the edits are written, the stage therefore counts the loads of every
net that they touch, antenna diodes aside. A patch input on a net over the limit moves to another
net of the same function that has room and a pin within 100 um, as a buffer's input or output
carries the same signal. A delay cell's output and a clock net are never taken, since the move would
undo a hold fix or load the tree. The loads still over the limit go behind the unused spare buffer
(``sg13g2_buf_2``) nearest to them. The stage stops when a tie net is over the limit or no spare
buffer is left, and counts the loads of the touched nets again on the routed database before it
exits. ``make test-eco-fanout`` runs the repair on small layouts, one mended by a move and one by a
buffer, and on two planted faults that it must refuse, a full net without a spare buffer and a tie
net over the limit.

Routing and repairs
^^^^^^^^^^^^^^^^^^^

Only the nets whose pins changed lose their wires. They are routed again by an incremental global
route and a detailed route, with the same retry on a pin without an access point as in the
functional stage. An antenna miss on one of them takes the nearest unused spare diode beside the load
that lies furthest from the driver, and the net is routed again, for up to three rounds. A hold miss
through the patch at the fast corner takes the nearest unused spare delay cell in front of its
endpoint, for up to two rounds. No cell is added, removed, moved or resized, and the stage compares
every cell with the start database to show it.

A placed database may be given as the start for a trial of the mapping and the assignment. The
edits are then made without routing, timing uses placement parasitics, and the stage fails at the
end because its start is not routed.

Results and exit
^^^^^^^^^^^^^^^^

========================== ===========================================================
File                       Contents
========================== ===========================================================
``acq_top.odb``            patched database (``acq_top_failed.odb`` when the stage fails)
``mapping.rpt``            cells of the patch by function against the unused spares
``spares_used.rpt``        spares used by function
``spare_distances.tsv``    each used spare, the patch cell that it stands for, its place,
                           and its distance from the centres of its fan-in and of its
                           fan-in and fan-out
``registers.tsv``          the spare flop that each new register became
``retired.txt``            base gates whose inputs were tied
``fanout_repairs.tsv``     patch inputs moved to a net of the same function, and spare
                           buffers put in front of loads, with their distances
``edits.tsv``              the connections that the stage changed
``setup_paths_patch.rpt``  worst setup paths through the patch at the slow corner
``hold_paths_patch.rpt``   worst hold paths through the patch at the fast corner
``summary.rpt``            counts, revision code, markers, antennas, slack, run times
========================== ===========================================================

The stage fails on everything that stops the functional stage, and also when a function of the patch
has too few unused spares, a cell of the start database was changed, the revision code could not be
set, a touched net is over the fanout limit, or the start is not routed.
