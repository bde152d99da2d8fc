Sumbawa-DBE interface
=====================

Sumbawa-DBE takes one coarse channel from each of two quadrature IFs at 75 MS/s, forms the upper and lower sidebands, rotates each by its own fringe phase, resamples each to 64 MS/s, requantizes to two bits and hands packed words to the formatter over a credit interface. This document gives what you see at the ports and in the registers, with the arithmetic exactly enough to predict every formatter word.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reset (active low)
     - Logic behind it
   * - ``clk_samp``
     - 13.333 ns
     - ``samp_rst_n``
     - input streams, separator, NCOs, rotators, resampler, coefficient banks, write side of the crossing FIFO
   * - ``aclk``
     - 26.666 ns
     - ``aresetn``
     - AXI4-Lite slave, register file
   * - ``clk_sub``
     - 15.625 ns
     - ``sub_rst_n``
     - read side of the crossing FIFO, requantizers, histograms, packers, output buffers, formatter ports
   * - ``scan_clk``
     - 40 ns
     - none
     - every register in scan shift, the ``aclk`` domain in capture

``aclk`` is the divide-by-two of ``clk_samp`` with rising edges aligned. ``clk_sub`` is locked at 64:75 to ``clk_samp`` with unknown phase and is treated as asynchronous. Each reset may be asserted at any time and is released inside the block through a two-flop synchronizer of its own domain. The third rising edge of a domain's clock after its reset pin rises is the first at which the domain takes a sample. ``fmt_ready`` rises at that ``clk_sub`` edge, and credits count from the next one. Hold ``samp_rst_n`` low for at least 107 ns (four ``aclk`` cycles), so that the groups it arms again are armed before the first epoch after it. In test mode the synchronizers are bypassed and the pins drive the resets directly.

Ports
-----

All ports are on the south edge except the test ports, which are on the west edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``in_i_valid``, ``in_q_valid``
     - in
     - 1
     - ``clk_samp``
     - a sample of the I or Q stream is present
   * - ``in_i_re``, ``in_i_im``, ``in_q_re``, ``in_q_im``
     - in
     - 10
     - ``clk_samp``
     - two's complement sample components
   * - ``in_epoch``
     - in
     - 1
     - ``clk_samp``
     - the sample in this cycle is sample 0 of a second
   * - ``s_axi_*``
     - 
     - 
     - ``aclk``
     - AXI4-Lite slave, 12-bit addresses, 32-bit data, no protection signals
   * - ``fmt_usb_valid``, ``fmt_lsb_valid``
     - out
     - 1
     - ``clk_sub``
     - a packed word is sent in this cycle
   * - ``fmt_usb_data``, ``fmt_lsb_data``
     - out
     - 32
     - ``clk_sub``
     - packed word, valid with ``fmt_*_valid``
   * - ``fmt_usb_epoch``, ``fmt_lsb_epoch``
     - out
     - 1
     - ``clk_sub``
     - the word starts with the epoch sample, valid with ``fmt_*_valid``
   * - ``fmt_usb_credit``, ``fmt_lsb_credit``
     - in
     - 1
     - ``clk_sub``
     - the formatter returns one credit in each cycle this is high
   * - ``fmt_ready``
     - out
     - 1
     - ``clk_sub``
     - the subband domain is out of reset and counts credits
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - in
     - 1
     - 
     - test clock, shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - ``scan_clk``
     - scan chains

Input streams
-------------

A sample is accepted in a cycle in which ``in_i_valid`` and ``in_q_valid`` are both high. When only one of them is high, neither stream's sample is used and the sticky ``VALID_MISMATCH`` status bit is set. ``in_epoch`` is read only with an accepted sample, and marks it as sample 0 of a second. Epochs normally come once per second, that is every 75,000,000 samples. Any spacing that is a multiple of 75 accepted samples and at least 1,200 samples (128 packed words) is accepted. With any other spacing the resampler emits up to one extra output per epoch, which the subband side cannot drain, so the crossing FIFO overflows after a few such epochs. Samples are counted, not cycles, so gaps in ``valid`` delay the output and change no value. Once the crossing FIFO has run empty it reads again only when it holds six samples, so after a gap up to five subband samples, and the open word, stay in the block until more input arrives. While ``clk_samp`` is in reset, samples are ignored and ``VALID_MISMATCH`` is not set.

Arithmetic
----------

All values are two's complement, and ``floor`` rounds towards minus infinity. The sample index ``n`` counts accepted samples from the latest epoch sample (``n = 0``).

Sideband separator
~~~~~~~~~~~~~~~~~~

With I = ``i_re`` + j ``i_im``, Q = ``q_re`` + j ``q_im`` and the active coefficients W = ``wr`` + j ``wi`` (14-bit signed, 2\ :sup:`13` = 1.0) of each sideband::

    usb_re = i_re + floor((wr_u*q_re - wi_u*q_im + 4096) / 8192)
    usb_im = i_im + floor((wr_u*q_im + wi_u*q_re + 4096) / 8192)
    lsb_re = i_re - floor((wr_l*q_re - wi_l*q_im + 4096) / 8192)
    lsb_im = i_im - floor((wr_l*q_im + wi_l*q_re + 4096) / 8192)

The results fit in 12 bits signed for every input, so no saturation is applied.

Fringe NCO
~~~~~~~~~~

Each sideband has a 64-bit phase accumulator A (the phase in turns is A / 2\ :sup:`64`), a 64-bit signed rate R in 2\ :sup:`-64` turn per sample and a 32-bit signed rate change C in 2\ :sup:`-64` turn per sample squared. At every epoch sample, A is set to the active ``PHASE`` times 2\ :sup:`32`, and R and C to the active ``RATE`` and ``RATE_CHANGE``. At every later accepted sample, A becomes A + R and then R becomes R + C (sign-extended), both modulo 2\ :sup:`64`. A at sample n is therefore PHASE 2\ :sup:`32` + n R + n(n-1)/2 C, modulo 2\ :sup:`64`.

.. list-table::
   :header-rows: 1

   * - Quantity
     - LSB
     - At 75 MS/s
   * - phase
     - 2\ :sup:`-32` turn
     - 
   * - rate
     - 2\ :sup:`-64` turn per sample
     - 4.07e-12 Hz
   * - rate change
     - 2\ :sup:`-64` turn per sample squared
     - 3.05e-4 Hz/s

Fringe rotator
~~~~~~~~~~~~~~

The table index is p = A[63:54], the top 10 bits of the phase, and the table holds::

    c = round(2047 * cos(2 pi (p + 0.5) / 1024))
    s = round(2047 * sin(2 pi (p + 0.5) / 1024))

with round to nearest, halves away from zero. Each sideband x = ``re`` + j ``im`` is multiplied by exp(-j phase)::

    rot_re = floor((re*c + im*s + 1024) / 2048)
    rot_im = floor((im*c - re*s + 1024) / 2048)

The results are 13 bits signed. Between a reset and the first epoch the NCO holds A = 0, so the rotation uses p = 0.

Polyphase resampler
~~~~~~~~~~~~~~~~~~~

The resampler emits output k when accepted input n = floor(75 k / 64) arrives, with phase p = 11 k mod 64, so 64 of every 75 inputs give one output and none gives two. A 7-bit counter D implements this. At the epoch sample D is taken as 0. At each accepted sample, if D < 64 an output is emitted with phase D and D becomes D + 11, and otherwise D becomes D - 64. Outputs are numbered from the epoch, and output 0 is emitted at the epoch sample.

For each sideband and component, with x[n] the rotator output of input n and ``TAPS`` taps per phase::

    y = sat12(floor((sum over t < TAPS of h[p][t] * x[n - t] + 16384) / 32768))

where sat12 clamps to -2048 to 2047 and h[p][t] is a 16-bit signed coefficient (2\ :sup:`15` = 1.0) of the active bank. Coefficient word w = 2 p + floor(t / 2) holds tap t in bits [15:0] when t is even and in bits [31:16] when t is odd. ``TAPS`` is 2 in this build, and ``CONFIG`` reports it. Only the even words 0 to 126 are then used, and the odd words may be written but are never read. The history x[n - t] runs on across epochs and is cleared by a ``clk_samp`` reset.

Requantizer
~~~~~~~~~~~

Each component x of each subband sample is cut to a 2-bit code against the threshold T of its sideband and component:

.. list-table::
   :header-rows: 1

   * - Condition
     - Code
   * - x < 0 and \|x\| >= T
     - 0
   * - x < 0 and \|x\| < T
     - 1
   * - x >= 0 and \|x\| < T
     - 2
   * - x >= 0 and \|x\| >= T
     - 3

Packing
~~~~~~~

Each sideband packs 8 consecutive subband samples into one 32-bit word. Sample k of the word (k = 0 first in time) takes bits [4k+1:4k] for the real code and [4k+3:4k+2] for the imaginary code. An epoch sample always starts a new word, whose ``fmt_*_epoch`` is 1. A partial word that is open when an epoch sample arrives is discarded. After a ``clk_sub`` reset, samples are discarded until the first epoch sample. After a restart of the crossing FIFO, the first sample that it delivers is an epoch sample. Output therefore always begins with an epoch word.

Histograms and thresholds
~~~~~~~~~~~~~~~~~~~~~~~~~

Four histograms, one per sideband and component, each have 256 bins of 32-bit counts. A subband sample with index s counts min(\|x\| >> ``SHIFT``, 255) in each of its four histograms. The index s is 0 at an epoch sample, increases by one per subband sample and wraps from 63,999 to 0, so an integration is 64,000 subband samples (1 ms). Samples with s < 258 are not counted, because that window drains the update pipeline, reads each bin and clears it. A normal integration therefore counts N = 63,742 samples.

From the bins read in that window, the new threshold of each histogram is (b + 1) << S, where b is the lowest bin for which 1000 times the sum of bins 0 to b is at least 673 N, N is the sum of all bins, and S is the ``SHIFT`` in force while the integration was counted. The new thresholds are used for samples from s = 264 on. No new threshold is set when N = 0, when ``HOLD`` is 1, or in the first window after a ``clk_sub`` reset, which only clears. Thresholds are 16 bits wide.

An epoch can arrive while the read-out window is open. This happens when s wraps fewer than 258 subband samples before an epoch (for example with epochs 75,075 accepted samples apart, whose 64,064 subband samples put the epoch 64 samples after the wrap), and when a ``clk_samp`` reset stops the samples inside a window. The window is not restarted at such an epoch. Its read-out runs on across the epoch to bin 255, and the thresholds from the integration it reads are used from s = 264 of the new second, unless the ``HOLD`` copied at that epoch is 1. The new second has no read-out window of its own and counts from s = 258 as usual.

Registers
---------

The register file answers at 12-bit byte addresses. Address bits [1:0] are ignored. Every access completes with one of the AXI responses OKAY (0), SLVERR (2) or DECERR (3).

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Group
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 
     - 0x53420100
   * - 0x004
     - ``CONFIG``
     - RO
     - 
     - [3:0] ``TAPS``
   * - 0x008
     - ``ARM``
     - RW
     - 
     - [4:0] arm one group per bit (write 1), reads 1 while armed; [12:8] ``DIRTY`` per group, read only
   * - 0x00C
     - ``STATUS``
     - RW1C
     - 
     - sticky: [0] ``VALID_MISMATCH``, [1] ``FIFO_OVERFLOW``, [2] ``FIFO_UNDERFLOW``, [3] ``DROP_USB``, [4] ``DROP_LSB``, [5] ``CREDIT_OVERFLOW_USB``, [6] ``CREDIT_OVERFLOW_LSB``, [8] ``SAMP_RESET``, [9] ``SUB_RESET``; live, read only: [16] ``SAMP_IN_RESET``, [17] ``SUB_IN_RESET``. ``SAMP_RESET`` and ``SUB_RESET`` stay set while their reset lasts, and a clear takes effect when its write's response comes 7 ``aclk`` cycles or more after ``samp_rst_n`` rises (9 after ``sub_rst_n`` rises).
   * - 0x010
     - ``DROP_COUNT_USB``
     - RO
     - 
     - words dropped by the USB output buffer, wraps. Only ``aresetn`` clears it.
   * - 0x014
     - ``DROP_COUNT_LSB``
     - RO
     - 
     - words dropped by the LSB output buffer, wraps. Only ``aresetn`` clears it.
   * - 0x018
     - ``BANK_ACTIVE``
     - RO
     - 
     - [0] coefficient bank in use
   * - 0x020
     - ``SEP_USB``
     - RW
     - 0 separator
     - [13:0] ``WR``, [29:16] ``WI`` of the USB coefficient
   * - 0x024
     - ``SEP_LSB``
     - RW
     - 0 separator
     - [13:0] ``WR``, [29:16] ``WI`` of the LSB coefficient
   * - 0x030
     - ``USB_PHASE``
     - RW
     - 1 USB NCO
     - phase at the epoch
   * - 0x034
     - ``USB_RATE_LO``
     - RW
     - 1 USB NCO
     - rate bits [31:0]
   * - 0x038
     - ``USB_RATE_HI``
     - RW
     - 1 USB NCO
     - rate bits [63:32]
   * - 0x03C
     - ``USB_RATE_CHANGE``
     - RW
     - 1 USB NCO
     - rate change
   * - 0x040 to 0x04C
     - ``LSB_PHASE`` to ``LSB_RATE_CHANGE``
     - RW
     - 2 LSB NCO
     - as for the USB NCO
   * - 0x050
     - ``BANK_SELECT``
     - RW
     - 3 bank
     - [0] coefficient bank to use
   * - 0x060
     - ``SUB_CTRL``
     - RW
     - 4 subband
     - [2:0] ``SHIFT``, [8] ``HOLD``
   * - 0x064
     - ``THRESH_USB``
     - RW
     - 4 subband
     - [15:0] real, [31:16] imaginary initial threshold
   * - 0x068
     - ``THRESH_LSB``
     - RW
     - 4 subband
     - [15:0] real, [31:16] imaginary initial threshold
   * - 0x074
     - ``THRESH_ACTIVE_USB``
     - RO
     - 
     - [15:0] real, [31:16] imaginary threshold in use by the USB requantizer
   * - 0x078
     - ``THRESH_ACTIVE_LSB``
     - RO
     - 
     - [15:0] real, [31:16] imaginary threshold in use by the LSB requantizer
   * - 0x800 to 0xBFC
     - ``COEF``
     - WO
     - 
     - coefficient word (offset - 0x800) / 4 of the inactive bank

Bits outside the listed fields read 0, and writes to them are ignored. Other addresses answer DECERR to reads and writes. A write to a read-only register answers SLVERR and changes nothing. A read of ``COEF`` answers SLVERR with data 0. Byte strobes are honoured on every writable register and on ``COEF``.

A read returns the state at the ``aclk`` rising edge of its address handshake. The table gives the first such edge at which a read is sure to show each change, counted from its event (edge 1 is the first ``aclk`` rising edge after it). Where a synchronizer carries the change, the figure allows one edge for each synchronizer whose first flop resolves late.

.. list-table::
   :header-rows: 1

   * - Change
     - Event
     - Shown from edge
   * - ``VALID_MISMATCH`` set
     - ``clk_samp`` edge at which the mismatched valids are taken at the ports
     - 3
   * - ``FIFO_OVERFLOW`` set
     - ``clk_samp`` edge at which the full crossing FIFO refuses a sample
     - 2
   * - ``FIFO_UNDERFLOW`` or ``DROP_*`` set, ``DROP_COUNT`` incremented
     - ``clk_sub`` edge of the event
     - 5
   * - ``CREDIT_OVERFLOW_*`` set
     - ``clk_sub`` edge at which the lost credit is taken at the ports
     - 6
   * - ``ARM`` and ``DIRTY`` bits of groups 0 to 3 cleared, new ``BANK_ACTIVE``
     - ``clk_samp`` edge at which the epoch sample of the copy is accepted at the ports
     - 2 or, for ``ARM`` after a copy before ``SAMP_IN_RESET`` has cleared, edge 8 after ``samp_rst_n`` rises, whichever is later
   * - ``ARM`` bit 4 cleared
     - ``clk_sub`` edge at which the epoch sample of the group 4 copy enters the requantizers
     - 9
   * - ``SAMP_IN_RESET`` or ``SUB_IN_RESET`` set
     - fall of its reset pin
     - 3
   * - ``SAMP_IN_RESET`` cleared
     - rise of ``samp_rst_n``
     - 6
   * - ``SUB_IN_RESET`` cleared
     - rise of ``sub_rst_n``
     - 8

Configuration groups
~~~~~~~~~~~~~~~~~~~~

The group registers are shadow registers in the ``aclk`` domain. They are undefined after power-up until software writes them. Software writes a group and then sets its ``ARM`` bit. At the next epoch, the domain that uses the group copies all of its registers at once, and the ``ARM`` bit then clears. Groups 0 to 3 are copied by ``clk_samp`` at an epoch sample and apply from that sample on. Group 4 crosses into ``clk_sub`` by a four-phase request and acknowledge, and is copied at the next subband epoch sample, from which it applies. Its ``ARM`` bit stays 1 until the acknowledge has returned to 0.

A write to a register of an armed group answers SLVERR and changes nothing, so a set is never torn. A group that is armed fewer than 4 ``clk_samp`` cycles (group 4: 8 ``clk_sub`` cycles) before an epoch reaches the block is copied at that epoch or at the next one. The time is counted from the ``aclk`` edge at which the ``ARM`` write's response is given to the ``clk_samp`` edge at which the epoch sample is accepted at the ports. Writing 1 to an ``ARM`` bit that is already 1 has no effect.

``DIRTY`` of a group is set by every accepted write to the group and by ``aresetn``, and cleared when the group is copied. It marks shadow values that may differ from the active set.

The active values after a reset of their domain are: both separator coefficients 0, every NCO value 0, bank 0, ``SHIFT`` 0, ``HOLD`` 0, and every threshold 32.

Coefficient writes
~~~~~~~~~~~~~~~~~~

A write to ``COEF`` goes to the bank that software is filling: the bank that is inactive when its request reaches the ``clk_samp`` domain or, when it reaches it during a ``clk_samp`` reset, the bank that was inactive before that reset. A ``clk_samp`` reset that falls after the request has reached the domain leaves the word in that bank, even though the reset makes bank 0 active. It answers SLVERR and changes nothing when the word number is 128 or more, when group 3 is armed, or when ``clk_samp`` is in reset at the write's handshake, the later ``aclk`` rising edge of its address and data handshakes. Otherwise the word is written, also when ``samp_rst_n`` falls after the handshake, and the response is given after the word has been written. SLVERR therefore always means that the word is unchanged. A write whose handshake comes one ``aclk`` cycle or more after ``samp_rst_n`` falls answers SLVERR, and one whose handshake comes less than a cycle after the fall can be answered either way (in a zero-delay simulation it answers SLVERR). Coefficient memories are not cleared by any reset.

Active thresholds
~~~~~~~~~~~~~~~~~

``THRESH_ACTIVE_USB`` and ``THRESH_ACTIVE_LSB`` show the four thresholds that the requantizers are using. They are copies in the ``aclk`` domain. The subband path marks every ``clk_sub`` edge that loads a threshold, and the register file takes all four thresholds at once a few ``aclk`` edges later. A read answers OKAY. A write answers SLVERR and changes nothing.

A threshold takes effect at one ``clk_sub`` edge, the edge at which the first subband sample that uses it enters the requantizers. That is the sample with s = 264 for an update from the histograms and the epoch sample for a group 4 copy. The edge comes 11 ``clk_sub`` cycles before ``fmt_*_valid`` of the word that holds the sample, when the samples of that word came one per cycle, the output buffer was empty and a credit was held. A ``clk_sub`` reset sets every threshold to 32 when ``sub_rst_n`` falls. The table gives what a read returns, by the ``aclk`` rising edge of its address handshake (the edge at which ``s_axi_arvalid`` and ``s_axi_arready`` are both high). Edge 1 is the first ``aclk`` rising edge after the change.

.. list-table::
   :header-rows: 1

   * - Change
     - Old value up to edge
     - Old or new value at edges
     - New value from edge
   * - update at s = 264 or group 4 copy
     - 1
     - 2 and 3
     - 4
   * - ``clk_sub`` reset (new value 32)
     - 0
     - 1 (or a mix, see the note below)
     - 2

The middle column is the allowance for the two-flop synchronizer that carries the mark, whose first flop may resolve a change within its setup and hold window one edge early or late. Without metastability (in a zero-delay simulation) the new value is read from edge 3 after a copy or an update and from edge 1 after a ``clk_sub`` reset. Edge 4 comes at most 106.7 ns after the change, so a read whose handshake comes after subband sample s + 7 has entered the requantizers returns the thresholds that sample s uses.

A read returns the whole word in use before or after a change. Apart from the reset hazard below, it never returns a value that was not in use, nor a word with fields from two different sets. The two registers change together on one ``aclk`` edge, so they always show the same set.

Two reads do not form a consistent pair when a change falls between them. To get one, read ``THRESH_ACTIVE_USB``, ``THRESH_ACTIVE_LSB``, ``THRESH_ACTIVE_USB`` and ``THRESH_ACTIVE_LSB`` in that order. Take the last two when the third read equals the first and the fourth equals the second, and otherwise repeat. This works when the four reads complete within 4.125 us (264 subband samples) and no ``clk_sub`` reset occurs during them. Copies come only at epoch samples and updates only at s = 264. An update after a wrap can come 56 subband samples before an epoch's copy, so up to two changes can fall in the four reads. The check then still passes only on a pair that was in use together. A single change before the third read leaves the last two reads both from the new set. A single change between the third and the fourth read lets the check pass only when the LSB word did not change, and the accepted pair is then the old set. ``SUB_RESET`` in ``STATUS`` tells you whether a ``clk_sub`` reset has occurred.

The registers follow these rules of the threshold update:

.. list-table::
   :header-rows: 1

   * - Case
     - Readback
   * - ``HOLD`` = 1
     - the values of the group 4 copy at the epoch, with no update at s = 264
   * - N = 0 (no sample counted, for example when a ``clk_samp`` reset stops the samples after the read-out window has closed and before s = 258)
     - no update at s = 264, the previous thresholds stay
   * - after a ``clk_sub`` reset
     - 32 in every field until the group 4 copy at the first epoch. The first window only clears, so the first update comes at s = 264 of the second epoch. If group 4 was not armed at that epoch (its ``DIRTY`` was 1 at the reset), 32 stays until that update.
   * - ``aresetn`` alone
     - unchanged. The copy has no ``aclk`` reset and goes on following the thresholds while ``aresetn`` is low, so the first read after it returns the thresholds in use.
   * - ``samp_rst_n`` alone
     - unchanged. The reset acts only through the sample stream: the subband side restarts at the next epoch, and the update at s = 264 after it uses the samples counted before the reset.
   * - power-up
     - undefined until ``sub_rst_n`` has been low at an ``aclk`` edge, then as after a ``clk_sub`` reset

Note that a ``clk_sub`` reset that begins within about 1 ns of an ``aclk`` edge can leave the readback with a mix of its previous value and 32 for one ``aclk`` cycle, because the copy registers then see the reset change as they sample. A read with its handshake on edge 1 after the reset can return such a value. From edge 2 on, every field reads 32.

Formatter interface
-------------------

Each sideband has its own 512-word output buffer and credit count. The block sends a word, with ``fmt_*_valid`` high for one cycle, only while its credit count is above 0, and each word sent takes one credit. Each cycle with ``fmt_*_credit`` high returns one credit. The count saturates at 1023. A credit that would raise the count above 1023 is lost and sets ``CREDIT_OVERFLOW``, so a credit in a cycle that sends a word at 1023 is counted.

``fmt_ready`` is low while the ``clk_sub`` domain is in reset, and the credit counts are then 0 and credits are ignored. When ``fmt_ready`` rises, the formatter returns one credit for each free slot of its input buffer. Each slot that still holds a word returns its credit once, when that word drains. The block's counts thus never exceed the formatter's free slots across a reset of ``clk_sub`` alone.

Each output buffer keeps an epoch flag beside every word that it holds, so an epoch word keeps its ``fmt_*_epoch`` however many epoch words the buffer holds, as when drops or ``clk_samp`` resets leave short seconds in it. ``FIFO_UNDERFLOW`` is set whenever the subband side finds the crossing FIFO empty after it has started to read. Gaps in the input valids cause it, and it can also be set once just after the FIFO restarts. No sample is lost then.

A packed word that finds its output buffer full is dropped, ``DROP_COUNT`` counts it and ``DROP`` is set. The buffer then drops every word until the next epoch word, which is written if there is room, so that the formatter sees a gap only at a second boundary.

With credits returned at once, each sideband delivers 64 subband samples (8 words) per 75 accepted input samples.

Resets of one domain
--------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``samp_rst_n``
     - The sample path and both sides of the crossing FIFO restart, and the active groups 0 to 3 take their reset values. Each of groups 0 to 3 whose ``DIRTY`` is 0 is armed again, so the next epoch restores it, and ``SAMP_RESET`` is set. A group with ``DIRTY`` 1 stays writable and unarmed until software arms it. Coefficient writes answer SLVERR while the reset lasts, as given in Coefficient writes. Every sample not yet read from the crossing FIFO when ``samp_rst_n`` falls is lost, at most the last 24 accepted, and the open word after them is discarded. The subband side restarts at the next epoch.
   * - ``sub_rst_n``
     - The subband path, the output buffers and both sides of the crossing FIFO restart. ``fmt_ready`` is low, credits are ignored and credit counts are 0. Group 4 takes its reset values and is armed again if its ``DIRTY`` is 0, and ``SUB_RESET`` is set. Output resumes with the first epoch sample that reaches the crossing FIFO from the third ``clk_samp`` edge after ``sub_rst_n`` rises. A sample takes 11 ``clk_samp`` cycles from the ports to the FIFO, so an epoch accepted at the ports less than 8 cycles before ``sub_rst_n`` rises, and still in the sample path, restarts the output, and one accepted 8 to 9 cycles before may do so, depending on the synchronizer. The first integration window only clears.
   * - ``aresetn``
     - Every AXI ready and valid output is low while the reset lasts. ``ARM`` and ``STATUS`` clear, the drop counts clear and every ``DIRTY`` bit is set. ``STATUS`` records no event of the time that ``aresetn`` is low, except one less than 2 ``aclk`` cycles before it rises, which may still be recorded. The drop counts and the ``DROP_*`` bits of ``STATUS`` also ignore every word dropped before the fourth ``aclk`` rising edge after ``aresetn`` rises, and count every word dropped after the fifth. This covers a ``sub_rst_n`` fall that overlaps the end of ``aresetn``. Shadow registers keep their values, and no active setting changes. A group 0 to 3 that is armed when ``aresetn`` falls may still be copied whole at an epoch up to 8 ``clk_samp`` cycles later. A group 4 copy that was in flight is either completed whole or not made.

A group that is armed when a reset of its domain begins stays armed and is copied at the next epoch.

An event of ``VALID_MISMATCH`` less than 67 ns before ``samp_rst_n`` falls, of ``FIFO_OVERFLOW`` less than 54 ns and of ``FIFO_UNDERFLOW`` less than 134 ns before either fast reset falls, and of ``CREDIT_OVERFLOW_*`` less than 149 ns before ``sub_rst_n`` falls may be lost; the reset's own bit of ``STATUS`` is set. Each time counts from the clock edge of the event in the table of edges.

A fast domain reset reaches the register file through a synchronizer. A write to a clean group of that domain whose handshake comes less than one ``aclk`` cycle after the reset falls is therefore still taken, and one whose handshake comes up to 3.5 cycles after the fall can be (up to 2 cycles in a zero-delay simulation). The group is then dirty and stays unarmed. A write handshaken later answers SLVERR and changes nothing, because the group has been armed again.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - write to a group while it is armed
     - SLVERR, no change
   * - ``ARM`` write near an epoch
     - copied whole at that epoch or the next one
   * - ``COEF`` write while group 3 is armed
     - SLVERR, no change, so a word never lands in the bank going live
   * - ``COEF`` write at an epoch that changes the bank
     - the word goes to the bank that software is filling, as given in Coefficient writes, which becomes active while group 3 is not armed only when a ``clk_samp`` reset makes bank 0 active
   * - two hits on one histogram bin in consecutive samples, or at a distance of 2 or 3
     - every hit is counted
   * - credit returned in the first cycle after ``fmt_ready`` rises
     - counted
   * - credit while ``fmt_ready`` is low
     - ignored
   * - AXI access while ``clk_samp`` or ``clk_sub`` is in reset
     - completes normally; only ``COEF`` writes answer SLVERR
   * - AXI read and write at once
     - independent; one of each may be outstanding
   * - read of ``THRESH_ACTIVE_*`` as a threshold changes
     - the whole old or the whole new value, as given in Active thresholds

Test modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - functional
     - 0
     - 0
     - each domain on its own clock
   * - scan shift
     - 1
     - 1
     - every register on ``scan_clk``
   * - capture
     - 1
     - 0
     - ``clk_samp`` and ``clk_sub`` domains get exactly two pulses each after every shift, the ``aclk`` domain captures on ``scan_clk``

The test protocol must hold ``scan_clk`` low, and the reset pins high, from each change of ``test_mode`` or ``scan_en`` until 250 ns have passed (16 cycles of ``clk_sub`` and 9 of ``aclk``), and it gives the ``aclk`` capture pulse on ``scan_clk`` only after that time. ``clk_samp``, ``clk_sub`` and ``aclk`` must run whenever ``test_mode`` or ``scan_en`` changes. Each root controller synchronizes ``test_mode`` (the fast roots also ``scan_en``) to its own clock, closes its gate before it moves its select, and moves the select back before it opens the gate, so no switch cuts a pulse. The two capture pulses of each fast root come on the sixth and seventh rising edges of its clock after ``scan_en`` falls, or one edge later when the fall comes less than 5 ns before an edge.
