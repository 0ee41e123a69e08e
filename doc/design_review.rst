Arranmore-ACQ design review
===========================

The architecture plan was reviewed by working concrete cases through it on paper. Rows R1 to R12 come
from a review of the plan before any design work, and rows R13 to R18 from a second reading of the plan,
in which nothing was run. Every finding held against the plan, and its fix is part of the specification.
The cover of each row is a bench run or a flow result. A later change to the architecture gets the same
review and adds its rows here.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 30 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - A bin change puts the detector scan, the NCO word, ``settle`` and a fresh capture between two
       searches, so the interval between search starts reached about 3,100 cycles plus ``settle``
       against the 2,560-cycle limit in every run with a bin step. The noncoherent update of a dwell's
       last pass also had no correlation time left to hide in.
     - serious
     - The search interval is counted within one dwell. The noncoherent update runs inside the dump at
       two cycles a hypothesis. The dwell turnaround is derived in the specification and printed as its
       own figure, without a limit.
     - workload run, ``FIGURE search_cycles`` over several dwells and bin steps, and
       ``FIGURE dwell_turnaround``
   * - R2
     - Segments captured every 2,560 cycles add coherently at every multiple of 53.5 kHz. With
       ``coh_count`` = 4 and bins swept upward, a bin 53.5 kHz below the true Doppler sees nearly the
       full peak and is handed off first.
     - serious
     - Each capture starts at a pseudo-random offset within the search, taken from an LFSR, which
       spreads the alias phases. The specification states the unambiguous Doppler window for
       ``coh_count`` above 1, and that with few segments a block an alias bin can still keep more
       power than the true bin for some seeds.
     - alias run, carrier 53.5 kHz from the searched bin at ``coh_count`` = 4, with the alias bin's
       noncoherent peak equal to the testbench scoreboard's value from the capture times and below
       half the value for segments 2,560 cycles apart, and the true bin handed off. Every run checks
       the capture offsets against the LFSR.
   * - R3
     - A core reset shorter than a ``pclk`` period, during an APB write, was missed on the ``pclk``
       side. The access ended with ``apb_pslverr``, but its request was still high when the core left
       reset, so the write was carried out late and its acknowledge completed the next access.
     - serious
     - After its reset the core side accepts a request only once it has seen the request low. The core
       reset state crosses as a level that is held until the ``pclk`` side has seen it.
     - resets run, core reset in a write and in a read giving ``apb_pslverr`` with the write never
       carried out, swept short resets keeping the rule that an access took effect exactly when it
       completed without ``apb_pslverr``, and an access in the first cycle after the reset
   * - R4
     - An APB reset alone, while the core was executing a write, cleared the held address and data, and
       the core wrote 0 to offset 0 during a search.
     - serious
     - The ``pclk`` side's held address, data and direction registers are not cleared by ``presetn``
       and load only at the ``pclk`` edge that raises the request (see R19 and R21).
     - resets run, APB reset alone in mid-write and mid-read during an acquisition, with the result and
       the registers unchanged and the first access after the reset completing normally
   * - R5
     - With all-zero samples every noncoherent value is 0, the test 0 >= 0 x ``threshold`` declared a
       detection, and the discriminator divided by zero and sent full-scale pointing errors.
     - serious
     - A dwell passes only when the peak is strictly above the threshold times the running mean and the
       mean is at least ``noise_floor``. A zero sum power gives zero errors.
     - notfound run, with all-zero samples and a mean under ``noise_floor`` giving no detection. The
       zero-power rule of the discriminator is checked in the reference model only, because the table
       runs do not reach it at the pins.
   * - R6
     - Writing ``nc_shift``, ``coh_shift``, the threshold or the coefficients during an acquisition, or
       an AGC gain step between dwells, moved the noise power by a factor of 4 while the running mean
       moved by 1.375, and the noise peak crossed every threshold setting.
     - serious
     - The command copies every search setting into working registers. The AGC settles on the first bin
       and the gain is held for the sweep. The running mean restarts at each command.
     - settings run, every setting written mid-acquisition with the result taken from the command's
       copies, AGC gains sent only before the first dwell's NCO word, and the running mean restarted
   * - R7
     - The pointing error needs six 16x16 products and a third quotient for the quality, not four and
       two. Six multipliers cost about 6,600 cells against 2,600 budgeted, and sharing four multipliers
       and one divider took 40 cycles against 24.
     - serious
     - The detector scan takes three cycles a hypothesis and borrows the two noncoherent multipliers to
       latch the peak's numerators and sum power. Only two divisions remain after a detection, 19
       cycles in all. Quality and C/N0 come from a log ratio. The cell budget is 35,400.
     - every run, pointing latency at most 24 cycles at each detection (``FIGURE pointing_latency``),
       and the synthesized cell count by unit in the specification
   * - R8
     - The code memory on the north edge sat inside the azimuth lane. The capture pair and the code
       memory needed 436 um of a 410 um lane, and that lane's logic would have run at 80% density
       against 43% in the others.
     - serious
     - The code memory moved to the coherent column, paired with the azimuth coherent buffer. Its
       one-bit replica reaches the lanes through pipeline registers.
     - floorplan script and placed density map by region
   * - R9
     - The sum lane's slot held two 256x32 buffers and a 72 um strip for the sum coherent update and
       the whole noncoherent update, about 31,000 um2 of logic in 30,400 um2.
     - moderate
     - The coherent column is one stack of paired SRAMs with sized strips, 130 um for the sum and
       noncoherent pair.
     - floorplan script and placed density map, and global-route congestion at the strip
   * - R10
     - At ``LAGS`` = 37 to 40 the last pass covers hypotheses up to 279, and their read-modify-write
       wrapped onto hypotheses 0 to 23.
     - moderate
     - Hypotheses from 256 up are neither read nor written.
     - surfaces run, all 256 words of the four buffers compared with the reference model at the
       ``LAGS`` read from ``IDENT``. At ``LAGS`` = 32 no pass is partial, so the case needs a run at 37
       to 40 only if that size is built.
   * - R11
     - A coefficient above unity turned an input of -127 into -128. 256 samples of -128 against a code
       of -1 sum to +32,768, which wraps and flips the pointing error.
     - moderate
     - Calibration saturates its output to [-127, 127], after ECO B's rounding too.
     - calibration run, full-scale inputs with coefficients of 257 and -512 against an all-ones code,
       with no accumulator wrap and the pointing error signs checked
   * - R12
     - The SRAM inputs need 0.85 ns of hold at the slow corner and 0.34 ns at the fast corner, more
       than a scan flop's clock-to-output, and the strips where hold cells must go were to be fully
       blocked.
     - moderate
     - The SRAM clocks arrive about 0.5 ns early, each SRAM input has a hold cell in the budget, and the
       strips are partial blockages.
     - hold after the clock tree at both corners, and the floorplan script and placed density map for
       the strip contents
   * - R13
     - ``dm_code_phase`` had no time reference that the demodulator could see. With ``dm_ready`` low for
       100 cycles the received code moves 100 half chips while the payload stays the same.
     - serious
     - ``dm_code_phase`` is the received phase in the first cycle of ``dm_valid``, held during a stall,
       and the demodulator counts samples from the rising edge of ``dm_valid``.
     - code run
   * - R14
     - The sweep stopped at the first threshold crossing. With ``coh_count`` = 16, -10 dB SNR and a bin
       53.5 kHz off swept first, the alias gave a peak-to-mean ratio of about 45, above the largest
       threshold (15.94), and was handed off.
     - serious
     - The sweep finishes every bin, records the strongest bin that passes, and confirms it by a
       repeated dwell before declaring a detection. This stops an alias that is weaker than the true
       bin. With ``coh_count`` 2 to 4 an alias can be the strongest bin, and the specification says
       that a sweep wider than the unambiguous window can then hand it off.
     - alias run
   * - R15
     - A search covered 256 hypotheses from a fixed start, so only 256 of the 16,384 code phases could
       ever be searched.
     - serious
     - The ``CODE_START`` register is copied at the command and places the 256-hypothesis window
       anywhere in the code period. Software steps it.
     - code run
   * - R16
     - A write just after a short core reset could complete with ``apb_pslverr`` and still be carried
       out, depending on the phase of the two clocks.
     - serious
     - The core side accepts no request until the ``pclk`` side has acknowledged the reset level and the
       request has then been seen low. The ``pclk`` side raises no request while it sees that level.
     - resets run, with a sweep of the reset phase against ``pclk``
   * - R17
     - A new detection could meet a handoff or pointing result that had not yet been accepted.
     - serious
     - ``busy`` stays set until both transfers are done. A ``start`` meanwhile is refused and sets
       ``STATUS.refused``, and an abort has no effect.
     - stalls run
   * - R18
     - The low eight bits of the second-stage calibration sums, which ECO B needs for its rounding,
       would be removed by synthesis as unused, and rebuilding them would take the ECO past 250 cells.
     - moderate
     - They are kept as scanned registers in the base netlist, with ECO B as the reason. The ECO is
       counted again before netlist freeze.
     - netlist check of the kept calibration registers

Release 1.2: spare cells, revision code and a metal-only revision A
--------------------------------------------------------------------

The plan's release 1.2 section was read once by a reviewer who had no part in it, working cases
through it against the plan and the block as it stood at release 1.1. The four findings below held,
and the plan was changed for each before the base was rebuilt.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 30 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - S1
     - The fine spare grid was planned for the east strip, the north edge and the west strip, while
       ECO A's detector logic lay between x 1,080 and 1,400 um and y 640 and 960 um in the full-layer
       revisions. Its 141 gates and 8 flops would have taken spares 100 to 450 um away, at about 0.1 ns
       per 100 um for a fixed-size gate, against at most +0.62 ns of slack on the patch paths.
     - blocks revision A
     - The fine pitch goes where the ECO A and ECO B cones lie in the placed base, a coarse grid
       elsewhere, and none in an SRAM halo. ECO A is mapped onto the placed spares and its patch paths
       are timed at the slow corner before the base is frozen.
     - trial of the metal-only stage on a base with spares (patch-path slack at the slow corner in its
       run record), and the spare distance report of revision A
   * - S2
     - ECO A's nine new flops are reset asynchronously, and one drives ``STATUS`` bit 16. A spare flop
       with its reset pin tied high and only D and Q rewired keeps its power-up value through a core
       reset, which equivalence also catches. A spare on a lag group's gated leaf gets no clock during
       the detector scan, so no dwell is ever rejected, and the frozen tree cannot move it.
     - breaks function
     - Spare flops are reset from the core's synchronized reset and hang only on ungated leaves. A used
       spare keeps its clock, reset and scan pins, and an enable is a spare MUX2 holding loop.
     - revision A bench: core reset alone in mid-dwell, then ``STATUS`` in the first access after it;
       equivalence of revision A; the floorplan and scan check of every spare flop's clock and reset
   * - S3
     - The tie-cell step moves each used tie cell to the centre of its loads and leaves the unused
       partner where global placement put it, so the pairs come apart. From 0x11 to 0x20 bits 0, 4 and
       5 change, and the full-layer stage's cone copy would make new tie cells for them, which synthesis
       can fold into the read multiplexer, while its sweep removes tie cells whose net lost its loads.
     - defeats later metal revisions
     - Each pair is one fixed and kept unit that the tie step skips. Every ECO stage sets code bits by
       moving the bit's net between its pair's outputs, outside the cone copy and the sweep.
     - ``REVISION`` read in every revision's bench, and the pair check on every revision's database
   * - S4
     - Spare flops on a fine grid in the east strip load the latest branch of the tree, where 2,089
       registers arrive at 1.640 ns on average in run R15 and the listed insertion miss lies. Every
       eight of them need another leaf there, which makes the trunk later and puts more delay cells on
       the early registers, at about 5.5 uW a spare flop against a power band of 1.70 mW.
     - costs insertion and power
     - Spare flops go only where a known cone lies, in the number it needs, and none east of
       x = 1,260 um. The tree is estimated with the spares present before the base is frozen.
     - clock estimate and clock report of base 1.2 against release 1.1

The derivation of the spare plan and the first trial builds showed four more faults, which were
fixed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 30 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - S5
     - A spare group at the mouth of the elevation capture strip pushed the strip's clock leaf aside.
       The tree then estimated 1.527 to 1.803 ns with a clock pin slew of 0.164 ns, over the 0.15 ns
       target (trial C12).
     - costs clock slew
     - Spare groups keep 40 um from every strip and channel (``SPARE_STRIP_MARGIN``).
     - clock estimate with spares (C14) and the floorplan check of the spare sites
   * - S6
     - A group's 45 tied inputs on one tie cell break the library's fanout limit of 8.
     - fails sign-off
     - Each group has six tie-low cells of at most eight inputs each, and one tie-high kept for a change
       that needs it.
     - sign-off's fanout check of the base
   * - S7
     - The full-layer ECO stage cleared dont_touch on every cell after its repairs, which would free
       the code pairs and the spare gates for the next resize, and its patch could hang a new gate on
       the unused output of a pair as a constant.
     - defeats later metal revisions
     - The stage puts back the attribute on every cell and net that had it, keeps patch pins off the
       spare tie nets and the pair outputs, and sets code bits only by the move between outputs.
     - the pair check on every revision's database, and the patch step run against release 1.1's
   * - S8
     - The third calibration stage's registers sit in the capture strips, where no spare may stand, so
       the calibration regions hold 2 and 4 groups against about 11 per axis for a metal form of ECO B.
     - limits a later metal change
     - None in this release: ECO B belongs to a full-layer stepping, which may use the spares that
       are there. A metal form of ECO B would need spares admitted to the strips' partial blockages.
     - ``make spare-cones`` and the spare table of the base

Reset-domain crossings
----------------------

A reading of the APB bridge against asynchronous ``presetn`` assertion found R19, which a zero-delay
simulation cannot show, and ``make reset-crossings`` then found R20 wherever the same cause stood in the
RTL. R21 showed in simulation of isolated writes with a requester that abandons its transfer when
``presetn`` falls. All three are mended in the RTL, and the check runs in CI and in every revision's own
checks.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 30 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R19
     - ``presetn`` falls a few hundred picoseconds before the ``pclk`` edge that would raise a write's
       request. ``owed`` clears at once, and ``launch``, which loads the request and the 44 held-field
       bits, falls between edges and reaches them at different times. The request can rise with the
       previous access's address, and the core writes the new data into another register without a
       response.
     - serious
     - ``owed`` and ``launched`` are cleared at a ``pclk`` edge by the synchronized reset level, so
       ``launch`` changes only at ``pclk`` edges. The response flops keep their asynchronous clear.
     - ``make reset-crossings``, which fails on the RTL before the mend, and its planted fault
       (``make test-reset-crossings``)
   * - R20
     - ``rst_n`` falls just before the clock edge at which an SRAM is written. Its address and data
       registers clear between edges, so the SRAM can write mixed data at a mixed address, although
       the interface keeps SRAM contents through a core reset.
     - serious
     - The SRAMs' address and data registers have no reset, and only the enable and write flops are
       cleared. The word being written can still be left undefined when the enable falls close to the
       edge, which the interface states.
     - ``make reset-crossings`` (SRAM address and data inputs), and its planted fault
   * - R21
     - ``presetn`` falls in a write's first access cycle, and the requester, now in reset, shows
       ``CODE_START``'s address and other data with ``apb_pwrite`` high. At the next edge ``launch`` is
       still high, the held fields load from the pins, and the core writes ``CODE_START`` in place of
       the requester's own write, without a response.
     - serious
     - The bridge takes the direction, address and data into accepted registers at the edge that
       accepts the access, where ``presetn`` is high, and the held fields load from them at launch.
     - resets run, APB resets in isolated register writes in the setup cycle, the first access cycle
       and later, with another register's pins or all zeros from the fall, which fails on the RTL
       before the mend
