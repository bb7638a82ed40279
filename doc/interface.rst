=================
gridasm interface
=================

This document gives everything that is seen at the ports and registers of
``gridasm``, fully enough to verify the block from. It describes release
2.0, and the design behind it is described in *gridasm specification*. What
earlier releases differ in is given at the end, under Earlier releases.

The block takes symbols of LTE and NR resource elements on two ingress
streams, merges and completes them, and feeds each symbol to the IFFT once its
release time against the radio frame has come. A register ring configures
it, and a radio timing pulse gives it the frame. Throughout, the core clock is
the clock on ``clk_core_out``, which is ``clk_full`` in full mode, ``clk_eco``
in eco mode and ``scan_clk`` in shift mode.

Ports
=====

The module header lists clocks, resets, LTE, NR, IFFT, rf, ring and test
ports in this order. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and
every output drives 4 fF. A budget is the share of the period left outside
the block, as an input or output delay against the named clock, counted from
the mean clock arrival at the port registers. The minimum delay is 0 for every
port.

.. list-table:: Clock, reset and test ports
   :header-rows: 1

   * - port
     - dir
     - full
     - eco
     - shift
   * - ``clk_full``
     - in
     - 1000 ps
     - 1000 ps
     - not used
   * - ``clk_eco``
     - in
     - 2034.5 ps
     - 2034.5 ps
     - not used
   * - ``clk_rf``
     - in
     - 8138 ps
     - 8138 ps
     - replaced by ``scan_clk``
   * - ``clk_ring``
     - in
     - 10000 ps
     - 10000 ps
     - replaced by ``scan_clk``
   * - ``scan_clk``
     - in
     - not used
     - not used
     - 10000 ps
   * - ``clk_core_out``
     - out
     - generated from ``clk_full``
     - generated from ``clk_eco``
     - generated from ``scan_clk``
   * - ``rst_core_n``
     - in
     - asynchronous, bound of 1000 ps
     - asynchronous, bound of 2034.5 ps
     - bypasses the synchronizer, held high, bound of 10 ns
   * - ``rst_rf_n``
     - in
     - asynchronous, bound of 8138 ps
     - asynchronous, bound of 8138 ps
     - bypasses the synchronizer, held high, bound of 10 ns
   * - ``rst_ring_n``
     - in
     - asynchronous, bound of 10 ns
     - asynchronous, bound of 10 ns
     - bypasses the synchronizer, held high, bound of 10 ns
   * - ``test_mode``
     - in
     - 0 (case analysis)
     - 0 (case analysis)
     - 1 (case analysis)
   * - ``scan_en``
     - in
     - 0 (case analysis)
     - 0 (case analysis)
     - 1 (case analysis), input 4.0 ns against ``scan_clk``
   * - ``scan_in[15:0]``
     - in
     - inactive
     - inactive
     - input 4.0 ns against ``scan_clk``
   * - ``scan_out[15:0]``
     - out
     - inactive
     - inactive
     - output 4.0 ns against ``scan_clk``

The insertion delay of ``clk_core_out`` is reported in the timing views and
not budgeted. A reset bound is a maximum delay of one period of the clock of
its domain, without a hold check. All three resets are active low. In the
RTL ``scan_in`` is unread and ``scan_out`` is tied low until the chains are
stitched.

.. list-table:: Data ports
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - full
     - eco
     - shift
   * - ``lte_valid``, ``lte_data``, ``lte_tag``
     - in
     - 1, 64, 16
     - core
     - input 450 ps
     - input 915 ps
     - input 4.0 ns
   * - ``lte_ready``
     - out
     - 1
     - core
     - output 400 ps
     - output 814 ps
     - output 4.0 ns
   * - ``nr_valid``, ``nr_data``, ``nr_tag``
     - in
     - 1, 64, 16
     - core
     - input 450 ps
     - input 915 ps
     - input 4.0 ns
   * - ``nr_ready``
     - out
     - 1
     - core
     - output 400 ps
     - output 814 ps
     - output 4.0 ns
   * - ``ifft_valid``, ``ifft_data``, ``ifft_tag``
     - out
     - 1, 64, 16
     - core
     - output 400 ps
     - output 814 ps
     - output 4.0 ns
   * - ``ifft_ready``
     - in
     - 1
     - core
     - input 450 ps
     - input 915 ps
     - input 4.0 ns
   * - ``rf_frame_start``
     - in
     - 1
     - ``clk_rf``
     - input 3.3 ns
     - input 3.3 ns
     - input 4.0 ns
   * - ``ring_in_valid``, ``ring_in``
     - in
     - 1, 8
     - ``clk_ring``
     - input 4.0 ns
     - input 4.0 ns
     - input 4.0 ns
   * - ``ring_out_valid``, ``ring_out``
     - out
     - 1, 8
     - ``clk_ring``
     - output 4.0 ns
     - output 4.0 ns
     - output 4.0 ns

In shift mode every data port is timed against ``scan_clk``. All outputs come
straight from registers, and ``ifft_ready`` is registered inside before use.

Transfers
=========

The ingress and feed ports use valid and ready. The ring has valid only and
is described under Register ring.

- A beat moves on a rising edge of the core clock at which valid and ready are
  both high.
- ``lte_ready`` and ``nr_ready`` come from registers and never depend on valid
  in the same cycle. A scheduler may raise or drop valid in any cycle and
  need not hold a beat that was not taken.
- A ready is high when the FIFO and the beats in flight leave room, the
  context look-ahead queue has room, the port is not closed for a mode change
  and the core is not in reset.
- Once ``ifft_valid`` is high, ``ifft_valid``, ``ifft_data`` and ``ifft_tag``
  hold until the beat is taken. The IFFT may drop ``ifft_ready`` in any cycle,
  and no beat is lost or repeated.

A symbol is exactly 600 beats on each stream. The first-beat bit is set on
beat 0. It may take any value on beats 1 to 599, but must be 0 on the
remaining beats of a symbol interrupted by a core reset. Symbols may follow
each other without a gap, and valid may drop anywhere inside a symbol. Both
schedulers send their symbols in the same order, and the two copies of a
symbol carry the same context, symbol and subframe. That order is release
order: rising release time R (section Time base and release), each symbol
with its own context's lead and prefix schedule, across the wrap of F, and
at equal R rising context. With one lead for all contexts and no PMCH
subframe, release order is frame order. The merge lines the streams up again
by this order, as given under Ingress alignment and look-ahead.

A port hunts after a core reset and after each beat 599. While it hunts it
accepts beats without the first-beat bit and discards them without a count.
A beat with the first-beat bit ends the hunt and is beat 0. From there the
port counts beats 0 to 599 and ignores the first-beat bit on beats 1 to 599.

Beat and tag formats
====================

.. list-table:: Data beat (ingress and feed)
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - RE0 I
   * - 31:16
     - RE0 Q
   * - 47:32
     - RE1 I
   * - 63:48
     - RE1 Q

Values are two's complement. Beat ``w`` (0 to 599) carries subcarriers
``k = 2w`` (RE0) and ``k = 2w + 1`` (RE1), where ``k`` counts the 1200
subcarriers from the lowest, DC excluded. Beats 300 to 599 are the
positive-frequency half.

.. list-table:: Ingress tag
   :header-rows: 1

   * - bits
     - field
     - read on
   * - 5:0
     - context (0 to 47, 48 to 63 invalid)
     - beat 0
   * - 9:6
     - symbol ``l`` in the subframe (0 to 13)
     - beat 0
   * - 13:10
     - subframe (0 to 9)
     - beat 0
   * - 14
     - PRB owned by this scheduler
     - beats ``6p`` (the first beat of each PRB)
   * - 15
     - first beat of the symbol, set on beat 0. Any value on beats 1 to 599,
       but 0 on the remaining beats of a symbol interrupted by a core reset.
     - every beat, while hunting

Tag bits that are not read on a beat may hold any value. A symbol field
above 13 or a subframe field above 9 is not allowed, the outcome is not
specified, and the testbench never sends one.

.. list-table:: Feed tag
   :header-rows: 1

   * - bits
     - field
   * - 5:0
     - context, from the ingress tag of beat 0
   * - 9:6
     - symbol, from the ingress tag of beat 0
   * - 13:10
     - subframe, from the ingress tag of beat 0
   * - 14
     - half, 1 on words 0 to 299 (negative half), 0 on words 300 to 599
   * - 15
     - first beat, 1 on word 300 only (the first word fed)

Context table
=============

Each context ``c`` (0 to 47) has two 64-bit rows in the context macro, the
configuration word in row ``2c`` and the timing word in row ``2c + 1``. Rows
96 to 127 are unused and cannot be reached. The table holds arbitrary values
after power-up and keeps its contents through every reset, so every context
must be written before it carries traffic.

.. list-table:: Configuration word (row 2c)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:0
     - ``lte_gain``
     - signed Q2.13
   * - 31:16
     - ``nr_gain``
     - signed Q2.13
   * - 40:32
     - ``cell_id``
     - 0 to 503 (504 to 511 are used as they are)
   * - 43:41
     - ``crs_shift``
     - frequency shift v_shift, 0 to 5 (6 and 7 act as 0)
   * - 45:44
     - ``crs_port``
     - own CRS antenna port, 0 to 3
   * - 47:46
     - ``crs_ports``
     - ports in use, 0 for port 0, 1 for ports 0 and 1, 2 or 3 for ports 0
       to 3
   * - 48
     - ``mute``
     - 1 drops every symbol of the context
   * - 49
     - ``nr_priority``
     - 1 gives a PRB that both streams own to NR, 0 gives it to LTE
   * - 63:50
     - reserved
     - must be written 0, read back as written

.. list-table:: Timing word (row 2c + 1)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 9:0
     - ``mbsfn_mask``
     - bit n set makes subframe n an MBSFN subframe
   * - 19:10
     - ``pmch_mask``
     - bit n set makes subframe n a PMCH subframe, where the MBSFN bit n is
       also set
   * - 21:20
     - ``control_symbols``
     - 1 or 2 in MBSFN subframes (0 acts as 1, 3 as 2)
   * - 41:22
     - ``lead``
     - release lead in ``clk_rf`` cycles, 0 to 1,048,575
   * - 57:42
     - ``crs_amp``
     - CRS amplitude A, signed 16 bits, sent as +A or -A
   * - 63:58
     - reserved
     - read back as written

A subframe is a normal subframe when its MBSFN bit is clear, an MBSFN
subframe when its MBSFN bit is set, and a PMCH subframe when both its MBSFN
and PMCH bits are set. ``control_symbols`` has no effect in normal
subframes.

Gain
====

Each of the four 16-bit components ``x`` of an LTE beat is scaled with
``g = lte_gain`` of its context, and of an NR beat with ``g = nr_gain``::

    y = sat16((x * g + 4096) >>> 13)

The product is a signed 32-bit value, ``>>>`` shifts right arithmetically
and ``sat16`` clamps to -32768 to 32767.

.. list-table:: Gain examples
   :header-rows: 1

   * - x
     - g
     - y
   * - 1000
     - 8192 (1.0)
     - 1000
   * - 3
     - 4096 (0.5)
     - 2
   * - -3
     - 4096 (0.5)
     - -1
   * - 20000
     - 16383 (about 2.0)
     - 32767 (saturated)
   * - -32768
     - -8192 (-1.0)
     - 32767 (saturated)

Merge
=====

PRB ``p`` (0 to 99) covers beats ``6p`` to ``6p + 5``. The owned bits of beat
``6p`` on the two streams decide for all six beats of the PRB. A PRB that
both streams own goes to the source that ``nr_priority`` of the context
names.

.. list-table:: Merge rule
   :header-rows: 1

   * - LTE owned
     - NR owned
     - ``nr_priority``
     - merged beats
     - count
   * - 1
     - 0
     - any
     - LTE beats after gain
     -
   * - 0
     - 1
     - any
     - NR beats after gain
     -
   * - 1
     - 1
     - 0
     - LTE beats after gain
     - ``CONFLICT_COUNT`` + 1 for the PRB
   * - 1
     - 1
     - 1
     - NR beats after gain
     - ``CONFLICT_COUNT`` + 1 for the PRB
   * - 0
     - 0
     - any
     - zero
     -

Conflicts are counted only in symbols that are written to the buffer, and
whichever source wins. A symbol uses ``nr_priority`` as read at its
look-ahead, like every other field of its context. The CRS stage writes over
the merged beats, so CRS and port blanking do not depend on the winner.
Drops, slots, latency and throughput do not depend on ``nr_priority``
either.

CRS
===

The CRS stage works on the merged beats. At the CRS positions of the own
port it writes the reference signal, at the positions of every other port in
use it writes zero (port blanking), and all other REs pass unchanged. The
rules follow 3GPP TS 36.211, *Evolved Universal Terrestrial Radio Access
(E-UTRA); Physical channels and modulation*, section 6.10.1 (cell-specific
reference signals) and section 7.2 (pseudo-random sequence generation),
for the normal cyclic prefix.

Slot number ``ns`` and symbol in the slot ``lslot``:

- In a normal subframe every symbol ``l`` is a candidate, with
  ``ns = 2 subframe + (1 if l >= 7)`` and ``lslot = l mod 7``. Ports 0 and 1
  are present in ``lslot`` 0 and 4, ports 2 and 3 in ``lslot`` 1.
- In an MBSFN or PMCH subframe only symbols ``l < control_symbols`` are
  candidates, with ``ns = 2 subframe`` and ``lslot = l``. Ports 0 and 1 are
  present in ``l = 0``, ports 2 and 3 in ``l = 1``.
- A port takes part when it is in use (``crs_ports``) and present in the
  symbol.

.. list-table:: Frequency position v
   :header-rows: 1

   * - port
     - ``lslot`` 0
     - ``lslot`` 4
     - ``lslot`` 1
   * - 0
     - 0
     - 3
     -
   * - 1
     - 3
     - 0
     -
   * - 2
     -
     -
     - 3 (ns mod 2)
   * - 3
     -
     -
     - 3 + 3 (ns mod 2)

Port ``p`` occupies every subcarrier ``k`` with
``k mod 6 = (v_p + crs_shift) mod 6``, and ``m = k div 6`` (0 to 199) numbers
its REs.

- At the positions of the own port (``crs_port``, when it takes part) the RE
  becomes I = -A if c(2m') = 1 and +A otherwise, and Q = -A if
  c(2m' + 1) = 1 and +A otherwise, with ``m' = m + 10`` and A = ``crs_amp``.
  The negation is 16-bit two's complement, so A = -32768 gives -32768.
- At the positions of every other port that takes part, both I and Q become
  0.
- An own port that is not in use writes nothing, and blanking still applies.

The Gold sequence is ``c(n) = x1(n + 1600) xor x2(n + 1600)``. The first
m-sequence starts with ``x1(0) = 1`` and ``x1(1)`` to ``x1(30)`` zero, and
runs ``x1(n + 31) = x1(n + 3) xor x1(n)``. The second runs
``x2(n + 31) = x2(n + 3) xor x2(n + 2) xor x2(n + 1) xor x2(n)`` from the
start value ``c_init = sum x2(i) 2^i`` with::

    c_init = 2^10 (7 (ns + 1) + lslot + 1) (2 cell_id + 1) + 2 cell_id + 1

computed modulo 2^31. For example cell 0 in ``ns`` 0, ``lslot`` 0 starts
from 8193, and cell 503 in ``ns`` 5, ``lslot`` 4 from 48,465,903.

Ingress alignment and look-ahead
================================

At each symbol start the merge waits until both FIFO heads hold a beat 0 and
compares their context, symbol and subframe.

- With equal fields the pair is processed.
- With different fields the stale head is dropped whole (600 beats from that
  FIFO only), ``ALIGN_DROP_COUNT`` increments and the merge compares again.
- The stale head is the one earlier in release order. With R(LTE) and R(NR)
  the release times of the two heads, each from its own context's timing
  word, the LTE head is stale when (R(NR) - R(LTE)) mod F is 1 to F/2 - 1,
  or 0 with a lower LTE context. Otherwise the NR head is stale. A context of
  48 or more counts with lead 0 and normal subframes.

With both streams in release order, each drop removes a symbol that the other
stream no longer holds, so after a core reset or symbols that one scheduler
left out, the streams are in line again at the first symbol that both still
hold, whatever the leads in the field's range and whatever the valid and
ready timing, as long as the release times of the two heads lie less than F/2
apart. Every later symbol that both streams send is then processed.

Heads that differ cost time: the context table reads the timing word of the
NR head's context in a cycle that the look-ahead and the ring leave free, and
the drop starts 7 cycles after the heads meet at the earliest. The LTE head's
timing word is the one read at its look-ahead, the NR head's is read then.

When the LTE port accepts beat 0 of a symbol, the context table reads the
configuration word and then the timing word of its context on two consecutive
cycles into a two-entry queue. The merge takes the queue head with the LTE
symbol and pops it when that symbol is processed or dropped for any reason.
A symbol uses the words as read at its look-ahead. For a context of 48 or
more the words read are not used.

Drops and counters
==================

A dropped symbol is accepted at its port in full, takes no slot and is not
fed. The merge checks each symbol start in this order, and each symbol is
counted once.

.. list-table:: Drops
   :header-rows: 1

   * - order
     - cause
     - dropped
     - counter
   * - 1
     - heads differ (alignment)
     - the stale symbol of one stream, earlier in release order
     - ``ALIGN_DROP_COUNT``
   * - 2
     - context 48 or more, ``mute`` set, or context 24 or more in eco mode
     - both streams
     - ``DROP_COUNT``
   * - 3
     - core time base invalid
     - both streams
     - ``TB_DROP_COUNT``

While the core time base is invalid, every waiting slot is also freed and
counted in ``TB_DROP_COUNT``, one count a symbol. The eco limit applies by
the mode in force when the symbol starts at the merge.

.. list-table:: Counters
   :header-rows: 1

   * - counter
     - counts
   * - ``CONFLICT_COUNT``
     - PRBs owned by both streams in written symbols
   * - ``LATE_COUNT``
     - symbols already due when their slot became waiting
   * - ``DROP_COUNT``
     - symbols dropped for an invalid context, mute or the eco limit
   * - ``ALIGN_DROP_COUNT``
     - single-stream symbols dropped by the alignment rule
   * - ``TB_DROP_COUNT``
     - symbols dropped or freed while the time base was invalid
   * - ``BANK_COLLISION_COUNT``
     - cycles in which the reader retried because the writer took its bank
   * - ``SYMBOL_COUNT``
     - symbols fed, counted when word 300 (the first word fed) is taken

Every counter is 32 bits wide, stops at all ones and clears on any write. An
event in the cycle of the clearing write is counted after the clear. While
``CONTROL`` bit 1 (``COUNT_HOLD``) is 1, no counter counts, and the events of
the held cycles are never counted later. Which cycles are held is given in
*gridasm specification*, section Registers and counters.

Time base and release
=====================

Time within the frame, T, counts the ``clk_rf`` rising edges from the one at
which ``rf_frame_start`` was last sampled high, that edge included, so T is 1
right after it. It runs modulo F = 1,228,800 (10 ms). ``rst_rf_n`` and the core reset
both make the time base invalid, as given under Resets, and the first frame
capture after them makes it valid again. ``STATUS`` bit 2 shows the core view.

The start of symbol ``l`` within its subframe follows 3GPP TS 36.211,
*Physical channels and modulation*, section 6.12 (OFDM baseband signal
generation, Table 6.12-1). One basic time unit Ts is 1/30.72 MHz, and one
``clk_rf`` cycle is Ts/4. A normal subframe and an MBSFN subframe without PMCH
use the normal schedule. A PMCH subframe keeps the normal start for its
control symbols and uses the extended-prefix grid (2560 Ts a symbol, six a
slot) after them. Symbols 12 and 13 do not exist in a PMCH subframe. A
scheduler must not send them, and if it does they take the normal offset.

.. list-table:: Start offsets in the subframe, Ts / clk_rf cycles
   :header-rows: 1

   * - l
     - normal
     - PMCH, 1 control symbol
     - PMCH, 2 control symbols
   * - 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - 1
     - 2208 / 8832
     - 2560 / 10240
     - 2208 / 8832
   * - 2
     - 4400 / 17600
     - 5120 / 20480
     - 5120 / 20480
   * - 3
     - 6592 / 26368
     - 7680 / 30720
     - 7680 / 30720
   * - 4
     - 8784 / 35136
     - 10240 / 40960
     - 10240 / 40960
   * - 5
     - 10976 / 43904
     - 12800 / 51200
     - 12800 / 51200
   * - 6
     - 13168 / 52672
     - 15360 / 61440
     - 15360 / 61440
   * - 7
     - 15360 / 61440
     - 17920 / 71680
     - 17920 / 71680
   * - 8
     - 17568 / 70272
     - 20480 / 81920
     - 20480 / 81920
   * - 9
     - 19760 / 79040
     - 23040 / 92160
     - 23040 / 92160
   * - 10
     - 21952 / 87808
     - 25600 / 102400
     - 25600 / 102400
   * - 11
     - 24144 / 96576
     - 28160 / 112640
     - 28160 / 112640
   * - 12
     - 26336 / 105344
     - not sent (normal offset)
     - not sent (normal offset)
   * - 13
     - 28528 / 114112
     - not sent (normal offset)
     - not sent (normal offset)

The release time of a symbol is::

    R = (subframe * 122880 + offset(l) - lead) mod F

- A symbol becomes waiting when beat 599 of both of its streams has been
  accepted at the ports.
- A waiting symbol is due when ``(T - R) mod F < F/2``.
- Among due symbols the one with the largest ``(T - R) mod F`` is fed first.
  Equal distances go in the order in which the symbols became waiting. A
  symbol being fed is never interrupted.
- ``LATE_COUNT`` increments when a symbol is already due as it becomes
  waiting, and only while the time base is valid.
- A symbol that becomes waiting more than F/2 after its release time is not
  due and not late. It waits for the same release time in the next frame.

Measured in ``clk_rf`` edges, the first feed beat of a symbol never appears
before the edge at which T reaches R. When the symbol is already waiting and
nothing else is in flight, it appears within 3 ``clk_rf`` cycles plus 16 core
cycles after that edge.

While the core time base is invalid, no symbol is released, every waiting
symbol is freed and counted, every symbol reaching the merge is dropped and
counted, and a symbol already being fed finishes. A symbol is being fed from
its grant, which comes during the last 12 reads of the symbol before it.

Symbol buffer and feed
======================

The buffer has five slots in twelve banks. Word ``w`` of slot ``s`` lies in
bank ``w mod 12`` at row ``50 s + w div 12``. The writer stores one word a
cycle in arrival order. The reader reads words 300 to 599 and then 0 to 299.
When both want one bank in the same cycle, the writer wins, the reader retries
in the next cycle and ``BANK_COLLISION_COUNT`` increments. The data is not
affected, and the feed may pause for that cycle.

The feed presents words 300 to 599 with the half bit 0 and then words 0 to
299 with the half bit 1, one word a cycle while ``ifft_ready`` stays high.

With the release time past and no other symbol in flight, ``ifft_valid`` with
word 300 is high no later than the 12th rising core clock edge after the edge
that transfers the later of the two beats 599. The design target is 6.

Modes and mode change
=====================

``CONTROL`` bit 0 selects the mode, 0 for full (48 contexts on ``clk_full``)
and 1 for eco (contexts 0 to 23 on ``clk_eco``). When bit 0 differs from the
current mode, ``mode_ctrl`` runs a change.

#. ``STATUS`` bit 1 (busy) rises. The merge stops at its next symbol
   boundary, and each ingress port closes at its own next beat 0, that is,
   right after it accepts beat 599, or at once if it is hunting. A closed
   port holds its ready low, and ``STATUS`` bit 3 is 1 while both ports are
   closed.
#. ``mode_ctrl`` waits until the merge has stopped and the pipeline behind it, every
   slot and the skid buffer are empty. Symbols still wait for their release
   time and the feed for ``ifft_ready``, so the drain has no time limit.
#. ``mode_ctrl`` changes the switch select. The core clock pauses as given under
   Forwarded core clock.
#. ``mode_ctrl`` waits until the switch reports the new clock running.
#. ``mode_ctrl`` reopens the merge and the ports, sets ``STATUS`` bit 0 to the new mode
   and clears bit 1.

A partial symbol of a leading stream stays in its FIFO across the change and
continues afterwards. No RE is lost or duplicated.

- Bit 0 of a ``CONTROL`` write during a change, in the drain or in the
  switch, is held until the change ends. If the target then differs from the
  mode reached, another change follows. Of several writes during a change
  only the last target counts. Bit 1 of the same write takes effect as
  written.
- A ``CONTROL`` write whose bit 0 equals the current mode starts no change.
- A core reset during a change abandons it. The block leaves the reset in
  full mode with ``CONTROL`` at 0.
- Ring accesses are served during a change, with the delay of the clock
  pause.

Forwarded core clock
====================

``clk_core_out`` is the root of the core clock tree, taken after the root
test mux. The schedulers and the IFFT engine clock their registers on the
ingress and feed ports from it.

- It carries ``clk_full`` in full mode, ``clk_eco`` in eco mode and
  ``scan_clk`` when ``test_mode`` is 1.
- At a switch, the last pulse of the old clock is complete, then the clock
  stays low for at most four cycles of the new clock, and the new clock
  starts with a full pulse. No high or low phase is shorter than the shorter
  phase of the source clocks, which is half the ``clk_full`` period (500 ps)
  for sources with an even duty cycle.
- A core reset in eco mode switches it to ``clk_full`` in the same way. A
  core reset during a switch to ``clk_eco`` may let it finish first.
- Its delay to the port registers of the block is given in the timing views.

Resets
======

Each reset port is active low. It asserts at once at the ports of its domain
and releases through a synchronizer on its own clock. The table counts
rising edges of that clock after the port rises, with the release placed clear
of a clock edge.

.. list-table:: Each reset alone
   :header-rows: 1

   * - reset
     - at assertion and during
     - kept
     - after release
   * - ``rst_core_n``
     - ``lte_ready``, ``nr_ready`` and ``ifft_valid`` low at once. Switch to
       ``clk_full``. Datapath, FIFOs, slots, skid buffer, counters,
       ``CONTROL``, the staging register and the core time-base valid bit
       cleared. Ring accesses answered ``CORE_RESET``.
     - context table, rf time base. The ring node keeps running.
     - Ready rises within 8 ``clk_full`` cycles, counted from the later of
       the release and the first ``clk_full`` pulse on ``clk_core_out``, and
       the ports hunt. The time base stays invalid until a frame capture
       completes after the release, so every symbol until then is dropped and
       counted in ``TB_DROP_COUNT``. A frame start sampled at the first
       ``clk_rf`` edge after the release, or earlier, may be ignored; one
       sampled at the second or later completes the capture. Ring accesses
       starting 16 or more ``clk_ring`` cycles after the release are served.
   * - ``rst_rf_n``
     - rf time-base valid flag cleared at once, count and capture cleared
       through the synchronizer. The core sees the flag low, frees and counts
       every waiting symbol, drops and counts symbols at the merge, and
       finishes a symbol being fed.
     - core state, counters, context table
     - A frame start sampled at edge 1 to 4 is ignored, and one at edge 5 or
       later is captured and sets the flag. The core time base becomes valid
       once that capture has reached the core.
   * - ``rst_ring_n``
     - ``ring_out_valid`` low at once. The packet held or being received is
       dropped without a response. A pending core access is abandoned, and
       the core either completes it once or ignores it.
     - every register, counter and the context table
     - A packet whose first byte is sampled at edge 1 to 4 is dropped whole.
       One whose first byte is sampled at edge 5 or later, after a cycle with
       ``ring_in_valid`` low, is served.

At power-up all three resets must be asserted, and ``rst_core_n`` must stay
low for at least 100 ns with ``clk_full`` and ``clk_eco`` running. In
operation a low pulse of any width that the flops accept (1 ns) is enough,
and the synchronizers stretch it to whole cycles. A pulse that holds no clock
edge has the same effect: the ports of its domain stay as at assertion until
the logic behind them has been reset.

Register ring
=============

The ring carries 8-bit bytes. A packet is 7 bytes on 7 consecutive cycles of
``ring_in_valid``, and the node sends each packet on ``ring_out`` with
``ring_out_valid`` high for exactly 7 consecutive cycles.

.. list-table:: Packet
   :header-rows: 1

   * - byte
     - bits
     - field
   * - 0
     - 7:6
     - type, 0 read request, 1 write request, 2 read response, 3 write
       response
   * - 0
     - 5:4
     - status, 0 OK, 1 ``CORE_RESET``, 2 ``BAD_ADDRESS``, 3 reserved (0 in
       requests)
   * - 0
     - 3:0
     - hop count
   * - 1, 2
     - 7:0
     - word address, bits 15:8 then 7:0
   * - 3 to 6
     - 7:0
     - data, bits 31:24 first and 7:0 last (write data, or read data in a
       response)

The node counts bytes in runs of consecutive ``ring_in_valid`` cycles. Each
run is cut into packets of 7 bytes from its first byte, and bytes at the end
of a run that do not complete a packet are discarded. The node holds a packet
from its first byte until the edge that launches the last byte of what it
sends. A packet whose first byte is sampled at that edge or later is taken.

- A request with hop count 0 is for this block. The node performs the access
  and sends a response of the same length, with type 2 or 3, the status, the
  same address, hop count 0, and the read data or the write data (0 with
  ``CORE_RESET``). Its first byte is launched at most 32 ``clk_ring`` edges
  after the edge that samples the last byte of the request.
- A request with a hop count above 0 is forwarded whole with the hop count
  less one. A response is forwarded whole and unchanged. The first byte of a
  forwarded packet is launched at most 4 ``clk_ring`` edges after the edge
  that samples its last byte.
- The status of a request is ignored and forwarded as it came.
- A packet that starts while the node holds one is dropped whole without a
  response, and the held packet is not affected.

While the core is in reset, and for up to 16 ``clk_ring`` cycles after it,
the node answers every request for this block with ``CORE_RESET`` and data
0. A request answered with ``CORE_RESET`` has not been performed, unless it
was pending in the core when the reset was asserted, in which case it may have been performed once before the reset. No
request is ever performed twice. This follows from a flag that the core sets
in reset and clears only after the node has acknowledged it, and from the
core ignoring the request line until it has seen it low.

Register map
============

Addresses count 32-bit words.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x0000
     - ``ID``
     - read only
     - 0x47524431
   * - 0x0001
     - ``CONTROL``
     - read and write
     - bit 0 target mode (0 full, 1 eco), bit 1 ``COUNT_HOLD`` (1 stops
       every counter), both reset 0; bits 31:2 must be written 0
   * - 0x0002
     - ``STATUS``
     - read only
     - bit 0 current mode, bit 1 change busy, bit 2 core time base valid,
       bit 3 both ports closed
   * - 0x0003
     - ``TIME``
     - read only
     - bits 20:0 T as seen by the core
   * - 0x0004
     - ``REVISION``
     - read only
     - bits 7:0 the release as two hex digits, 0x20 for 2.0; bits 31:8 are 0
   * - 0x0010
     - ``CONFLICT_COUNT``
     - read, write clears
     - 32-bit count
   * - 0x0011
     - ``LATE_COUNT``
     - read, write clears
     - 32-bit count
   * - 0x0012
     - ``DROP_COUNT``
     - read, write clears
     - 32-bit count
   * - 0x0013
     - ``ALIGN_DROP_COUNT``
     - read, write clears
     - 32-bit count
   * - 0x0014
     - ``TB_DROP_COUNT``
     - read, write clears
     - 32-bit count
   * - 0x0015
     - ``BANK_COLLISION_COUNT``
     - read, write clears
     - 32-bit count
   * - 0x0016
     - ``SYMBOL_COUNT``
     - read, write clears
     - 32-bit count
   * - 0x1000 + 4c + k
     - context window
     - read and write
     - c = 0 to 47. k = 0 configuration bits 31:0, 1 configuration bits
       63:32, 2 timing bits 31:0, 3 timing bits 63:32

- Unused bits read 0 and ignore writes.
- A write to ``ID``, ``STATUS``, ``TIME`` or ``REVISION`` is ignored and
  answered OK.
- ``TIME`` is meaningful only while ``STATUS`` bit 2 is 1.
- A write of k = 0 or 2 loads the staging register and leaves the table
  alone. A write of k = 1 writes the configuration row, and k = 3 the timing
  row, each as the written data over the staging register. One staging
  register serves the whole window, and the core reset clears it to 0.
- A read of any k reads the row and returns the chosen half. It does not
  change the staging register.
- In the high configuration half (k = 1), bit 17 is ``nr_priority`` and bits
  31:18 are reserved and must be written 0.
- Every other address answers ``BAD_ADDRESS`` with read data 0, and ignores
  writes.

Where requests meet
===================

.. list-table:: Outcomes
   :header-rows: 1

   * - requests that meet
     - outcome
   * - writer and reader on one bank in one cycle
     - The writer goes first, the reader retries in the next cycle and
       ``BANK_COLLISION_COUNT`` increments.
   * - ring access and datapath look-ahead on the context macro
     - The look-ahead goes first and keeps the macro for its two reads. The
       ring access takes the next free cycle.
   * - timing-word read for differing heads and other context macro users
     - The look-ahead and then the ring go first. The read takes the next
       cycle that both leave free.
   * - ring write of a context while its symbols are in flight
     - Each symbol uses the words of its own look-ahead. A look-ahead between
       the writes of the two rows sees one new and one old row, so a context
       is changed while muted or idle.
   * - clearing write and event on one counter
     - The counter clears and then counts the events of that cycle, unless
       ``COUNT_HOLD`` drops them.
   * - ``CONTROL`` write during a drain or a switch
     - The mode bit is held until the change ends, then a new change follows
       if the target differs. ``COUNT_HOLD`` takes effect as written.
   * - second ``CONTROL`` write during a change
     - Replaces the first target. Only the target present at the end counts.
   * - core reset during a change
     - The change is abandoned, and the block restarts in full mode.
   * - packet starting while the node holds one
     - The new packet is dropped whole without a response.
   * - ring reset with an access pending in the core
     - No response. The access is performed once, before any later request,
       or not at all.
   * - ring access during a core reset
     - ``CORE_RESET`` as given under Register ring.
   * - two due symbols with equal distance
     - Fed in the order in which they became waiting.
   * - two differing head symbols whose first beats were taken in one cycle
     - The stale one is dropped, as for any other timing.
   * - frame start and ``rst_rf_n`` in the same cycle
     - The reset wins and the frame start is ignored.
   * - frame capture while a symbol is fed
     - The feed finishes, and later releases follow the new time.
   * - low and high halves of the window written for different contexts
     - The row of the high-half write receives the last staged low half,
       whatever context it was written for.

Earlier releases
================

``ID`` reads 0x47524431 in every release. From 1.2 on, ``REVISION`` tells the
releases apart.

.. list-table:: Releases
   :header-rows: 1

   * - release
     - ``REVISION``
     - function
     - layout
   * - 1.0
     - none, 0x0004 answers ``BAD_ADDRESS``
     - the first release, without ``nr_priority``
     - the first layout
   * - 1.1
     - none, 0x0004 answers ``BAD_ADDRESS``
     - adds ``nr_priority``
     - a functional ECO on the routed 1.0 layout, with three flops and 17
       gates added
   * - 1.2
     - 0x12
     - adds ``REVISION``
     - a new layout of the whole design on the outline and floorplan of 1.0
   * - 1.3
     - 0x13
     - adds ``COUNT_HOLD`` in ``CONTROL`` bit 1
     - a metal-only change on the 1.2 layout
   * - 2.0
     - 0x20
     - that of 1.3
     - a new layout built from the sources, with the outline, pins, macros
       and floorplan of 1.2

Release 1.0 has no ``nr_priority``. In 1.0, bits 63:49 of the configuration
word are all reserved, any value is allowed in them, and they are stored and
read back without effect. Every PRB that both streams own goes to LTE and is
counted in ``CONFLICT_COUNT``. Software written for 1.0 that sets bit 49 in a
context sees NR win the PRBs of that context that both streams own in later
releases. With bit 49 clear, 1.1 and 1.2 behave as 1.0 at every port and
register apart from ``REVISION``.

Release 1.1 has ``nr_priority`` as described here, and no ``REVISION``
register. In 1.0 and 1.1 a read or write of 0x0004 answers ``BAD_ADDRESS``
with read data 0, like every other unused address, so software takes
``BAD_ADDRESS`` there as a release before 1.2. No register tells 1.0 from
1.1, since both store bit 49 and read it back.

Releases 1.0 to 1.2 have no ``COUNT_HOLD``. Their ``CONTROL`` stores bit 0
only, so bit 1 has no effect and reads back as 0. Software written for 1.2
that writes 1 to bit 1 freezes every counter under 1.3 and 2.0 until it
writes the bit 0 again, and reads the bit back as 1, so the unused bits of
``CONTROL`` (31:2) must be written 0 from 1.3 on. With bit 1 at 0, 1.3 and
2.0 behave as 1.2 at every port and register apart from ``REVISION``.

Release 2.0 behaves as 1.3 at every port and register apart from
``REVISION``. Releases 1.0 to 1.3 are built from their tags, ``v1.0``,
``v1.1``, ``v1.2`` and ``v1.3``, and 2.0 from ``v2.0``.

This document describes the current sources, which are not a release and
keep ``REVISION`` at 0x20. They differ from 2.0 only where 2.0 broke the
rules given here: a reset pulse that held no clock edge could let the ports
of its domain come back for one cycle before its logic was reset, the stale
head symbol was chosen by the cycle in which its first beat was taken, which
back-pressure or first beats taken in one cycle could get wrong for good, and
a read raced by a core reset could be answered OK with data 0.
