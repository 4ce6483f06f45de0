Interface
=========

This page gives what is seen at the ports and registers of ``kcal``. It is
written so that a testbench can be built from it alone, together with the
arithmetic in :doc:`plan`. Wherever two requests can meet on one address or
resource, the outcome is given, or the page says that the order is free.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk_smp``
     - in
     - 1
     -
     - sample clock, 90 MHz
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 80 MHz
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 50 MHz
   * - ``tck``
     - in
     - 1
     -
     - test clock, 25 MHz
   * - ``smp_rst_n``
     - in
     - 1
     - async
     - ``clk_smp`` domain reset, active low, at least 2 ns wide
   * - ``core_rst_n``
     - in
     - 1
     - async
     - ``clk_core`` domain reset, active low, at least 2 ns wide
   * - ``adc_data``
     - in
     - 12
     - ``clk_smp``
     - fringe sample, unsigned offset binary
   * - ``adc_valid``
     - in
     - 1
     - ``clk_smp``
     - ``adc_data`` holds a sample
   * - ``adc_marker``
     - in
     - 1
     - ``clk_smp``
     - with ``adc_valid``, the first sample of a sweep
   * - ``map_rd_en``
     - in
     - 1
     - ``clk_core``
     - map read request
   * - ``map_rd_addr``
     - in
     - 10
     - ``clk_core``
     - entry index
   * - ``map_rd_valid``
     - out
     - 1
     - ``clk_core``
     - ``map_rd_data`` holds the entry, three cycles after the request
   * - ``map_rd_data``
     - out
     - 16
     - ``clk_core``
     - ``{index[9:0], fraction[5:0]}``
   * - ``map_swap``
     - out
     - 1
     - ``clk_core``
     - one-cycle pulse when a new map becomes active
   * - ``map_bank``
     - out
     - 1
     - ``clk_core``
     - active map bank
   * - ``map_ready``
     - out
     - 1
     - ``clk_core``
     - a map has become active since the core reset
   * - ``ahb_hresetn``
     - in
     - 1
     - ``hclk``
     - ``hclk`` domain reset, active low, released synchronously
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - slave select
   * - ``ahb_haddr``
     - in
     - 16
     - ``hclk``
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - IDLE, BUSY, NONSEQ, SEQ
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - transfer size; only 2 (word) is served
   * - ``ahb_hburst``
     - in
     - 3
     - ``hclk``
     - not used; every beat is served as a single transfer
   * - ``ahb_hprot``
     - in
     - 4
     - ``hclk``
     - not used
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - bus ready, the previous transfer ends
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - slave ready
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - 0 OKAY, 1 ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - read data
   * - ``ahb_irq``
     - out
     - 1
     - ``hclk``
     - interrupt, active high
   * - ``test_mode``
     - in
     - 1
     - static
     - test modes
   * - ``scan_en``
     - in
     - 1
     - ``tck``
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - ``tck``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``tck``
     - scan chain outputs, 0 unless ``scan_en`` is 1

Where this page counts clock edges after a change of an asynchronous reset
pin, the count starts at the first edge that sees the change. A change
within the setup time of an edge can be seen one edge later.

ADC stream
----------

A sample is taken on every ``clk_smp`` edge at which ``adc_valid`` is 1.
``adc_marker`` counts only together with ``adc_valid``. Samples arriving while
the ``clk_smp`` domain is in reset are dropped.

Map port
--------

A read is requested by ``map_rd_en`` with ``map_rd_addr`` at a ``clk_core``
edge (edge 1). The entry appears on ``map_rd_data`` with ``map_rd_valid`` after
edge 3, exactly three cycles later. Reads can be issued every cycle.
``map_rd_valid`` is 0 in every cycle that does not return a read.

``map_swap`` is 1 for one cycle when a new map becomes active, and
``map_bank`` changes in the same cycle. A read issued in the cycle in which
``map_swap`` is 1, or later, reads the new map. A read issued earlier returns
the old map, even when its data appears after the swap. ``map_ready`` rises
with the first ``map_swap`` after the core reset and stays 1.

Before ``map_ready`` rises a read returns whatever bank 0 holds. While the
``clk_core`` domain is in reset, ``map_rd_valid``, ``map_swap``,
``map_ready`` and ``map_bank`` are 0 and requests are ignored.

``map_swap`` for the map of a sweep pulses 1,163 to 1,165 ``clk_core``
cycles after the sweep's last sample, the valid sample whose index equals
the sweep's own ``SWEEP_LAST``. For a sweep that the next marker ends before
it reaches that index, it pulses 1,163 to 1,165 cycles after that marker is
taken. Both hold for an end that ``clk_core`` takes outside its own
reset.

After a ``core_rst_n`` pulse that ends just before a sweep's end,
``clk_core`` can take the end only when its reset hold is over. ``clk_smp``
still sees the reset at the second and third of its edges that see the pin
high (two synchronizer flops, then its status flop). It finds a sweep's end
at the edge after the last sample, or after the marker for a sweep that the
next marker ends, and requests it at the next edge, and it aborts the sweep
if that request edge, or a later one, sees the reset. The sweep therefore
keeps its swap only if ``clk_smp`` took its last sample, or that marker, at
the second of its edges that see ``core_rst_n`` high or later. ``clk_core``
then takes the end at the 14th of its edges that see the pin high at the
latest: 11 cycles of reset synchronizer and hold, then the channel's two
synchronizer flops and the take. The last sample, or that marker, comes
after the pin rises, so no more than those 14 edges lie between it and the
take, and the swap comes at most 1,174 cycles after the last sample, or
after that marker for a sweep that the next marker ends. For an end at
``SWEEP_LAST`` this is inside the limit of 1,200. For a sweep that the next
marker ends, the swap therefore comes at most 1,174 cycles after the last
sample plus 8/9 of a cycle for each ``clk_smp`` cycle between the last
sample and the marker, so a gap of about 30 ``clk_smp`` cycles in
``adc_valid`` before the marker takes it past 1,200 cycles, against about 40
for an end taken outside the reset; this case is open against the limit
(:doc:`design_review`, FR-3). The end's request comes at least three
``clk_smp`` cycles after the rise, after the first two of the 14 edges, so
at most 12 of them lie between the request and the take, where an end taken
outside the reset has 3 or 4: the swap comes at most 9 cycles later than for
an end taken outside the reset.

A sweep that is rejected, or that has fewer than 1,024 valid samples,
gives no swap. :doc:`plan` (Map deadline) gives the latencies that
decide whether a map is complete at its swap. A resampler pass over one map
must fit between two swaps.

AHB-Lite slave
--------------

A transfer is accepted when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
are 1 at an ``hclk`` edge. IDLE and BUSY transfers and unselected cycles get
a zero-wait OKAY. Only word transfers (``ahb_hsize`` = 2) are served; any
other size gets an ERROR. Bursts are served beat by beat.

.. list-table::
   :header-rows: 1

   * - access
     - wait states
   * - write to an ``hclk`` register, ``IRQ_SET`` included
     - 0
   * - write to a ``clk_smp`` or ``clk_core`` register
     - until the crossing returns, about 8 to 12
   * - read of an ``hclk`` register
     - 1
   * - read of a ``clk_smp`` or ``clk_core`` register
     - until the crossing returns, about 8 to 12
   * - basis table read
     - 2, the second exception to registered SRAM read data (see
       :doc:`plan`)
   * - basis table write
     - 0
   * - phase buffer or map read-back
     - until the crossing returns, about 8 to 12
   * - ERROR
     - 1, then the second ERROR cycle

An ERROR response is two cycles, ``ahb_hreadyout`` low with ``ahb_hresp`` high
and then both high. An access to a ``clk_smp`` or ``clk_core`` register completes
only when the target domain has carried it out.

These accesses end with an ERROR:

* an address that names no register or memory word, including the unused
  words inside the register regions, a misaligned address, or a write to a
  read-back region;
* a size other than a word;
* a basis write or read, or any read-back, while ``STATUS.idle`` is 0;
* an access to a register or read-back of a domain that the slave sees in
  reset (``STATUS`` bit 1 or 2), including one that is waiting on that
  domain, also when the domain's answer arrives in the cycle in which the
  slave starts to see the reset.

The slave sees a reset of ``clk_smp`` or ``clk_core`` through its
synchronizer, from the first ``hclk`` edge after the pin falls. An access
that the domain answered before its reset can therefore still end with
OKAY in the first ``hclk`` cycle after the pin falls: ``ahb_hreadyout`` can
rise with OKAY at the first edge after the fall, or at the second when the
fall comes within the setup time of the first. A read that ends so returns
the value that the register or word held when the domain answered, and a
write that ends so was carried out before the reset.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - address
     - region
     - domain
   * - 0x0000 to 0x003C
     - ``hclk`` registers
     - ``hclk``
   * - 0x0040 to 0x01A4
     - ``clk_smp`` registers
     - ``clk_smp``
   * - 0x0200 to 0x0204
     - ``clk_core`` registers
     - ``clk_core``
   * - 0x1000, 0x1400, 0x1800
     - basis tables 0 to 2, 256 words each
     - ``hclk`` (port 0 of ``u_basis``)
   * - 0x4000, 0x5000
     - phase buffer banks A and B, 1,024 words each, read only
     - ``clk_core`` (port 1 of ``u_phase``)
   * - 0x8000, 0x8800
     - map banks 0 and 1, 512 words each, read only
     - ``clk_core`` (port 0 of ``u_map``)

A read-back word holds what the buffer holds: ``{amplitude[11:0],
phi[19:0]}`` for window sample ``w`` at ``0x4000 + 4 w``, and entries
``2 i`` (bits 15:0) and ``2 i + 1`` (bits 31:16) at ``0x8000 + 4 i``.

Registers
---------

Bits that a table does not name read as 0 and ignore writes. Writes to a
read-only register are ignored with OKAY.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - R
     - 0x4B43_0102
     - 31:16 block code 0x4B43, 15:8 major and 7:0 minor revision of this
       page (see Revisions: releases 1.1 and 1.2 read 0x4B43_0101, release
       1.0 0x4B43_0100)
   * - 0x0004
     - ``STATUS``
     - R
     - 0x0000_0001
     - 0 ``idle``, 1 ``clk_smp`` domain in reset, 2 ``clk_core`` domain in
       reset (see below); ``idle`` reads 0 for the first 4 cycles after reset
   * - 0x0008
     - ``IRQ_STATUS``
     - R, W1C
     - 0
     - 0 accepted sweep, 1 rejected sweep, 2 overrun (not in release 1.0)
   * - 0x000C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - 0 accepted sweep, 1 rejected sweep, 2 overrun (not in release 1.0)
   * - 0x0010
     - ``COUNT_ACCEPT``
     - R, write clears
     - 0
     - 15:0 accepted sweeps
   * - 0x0014
     - ``COUNT_GATE``
     - R, write clears
     - 0
     - 15:0 sweeps rejected by the gate
   * - 0x0018
     - ``COUNT_RESID``
     - R, write clears
     - 0
     - 15:0 sweeps rejected by a residual
   * - 0x001C
     - ``COUNT_ABORT``
     - R, write clears
     - 0
     - 15:0 aborted sweeps
   * - 0x0020
     - ``COUNT_OVERRUN``
     - R, write clears
     - 0
     - 15:0 sweeps rejected by an overrun
   * - 0x0024
     - ``IRQ_SET``
     - W, reads 0
     - 0
     - 0 to 2: a 1 sets the same bit of ``IRQ_STATUS``, a 0 leaves it (not
       before revision 1.2)
   * - 0x0040
     - ``CTRL``
     - RW
     - 0
     - 0 ``enable``; 1 ``irq_mask`` (not before revision 1.2), held in
       ``hclk``, see below
   * - 0x0044
     - ``WINDOW_START``
     - RW
     - 388
     - 10:0
   * - 0x0048
     - ``SWEEP_LAST``
     - RW
     - 1799
     - 10:0 index of the sweep's last sample, 0 to 2,047, taken for each
       sweep when its marker is taken (see below)
   * - 0x004C
     - ``DC_SHIFT``
     - RW
     - 8
     - 3:0
   * - 0x0050
     - ``AMP_FLOOR``
     - RW
     - 64
     - 11:0
   * - 0x0054
     - ``SLIP_LIMIT``
     - RW
     - 0
     - 7:0
   * - 0x0058
     - ``SLIP_STEP``
     - RW
     - 0x6000
     - 14:0, in ``2**-16`` cycle
   * - 0x005C
     - ``RESID_LIMIT``
     - RW
     - 0x0100
     - 15:0, in ``2**-11`` cycle
   * - 0x0060
     - ``COEF_SHIFT``
     - RW
     - 0
     - ``s_k`` in bits ``5k+4:5k`` for ``k`` = 0 to 5
   * - 0x0064
     - ``LAST_QUALITY``
     - R
     - 0
     - 11:0 smallest amplitude, 19:12 slip count, 27:20 sweep number (see
       below), of the last completed window
   * - 0x0100 + 4 (6 j + k)
     - ``D[j][k]``
     - RW
     - 0
     - 17:0, for ``j`` = 0 to 6 and ``k`` = 0 to 5 (up to 0x01A4)
   * - 0x0200
     - ``CORE_STATUS``
     - R
     - 0
     - 0 busy (a result is held in ``clk_core`` whose residual pass or map
       is not finished), 1 ``map_ready``, 2 ``map_bank``, 15:8 sweep number
       of the active map
   * - 0x0204
     - ``LAST_RESID``
     - R
     - 0
     - 22:0 largest residual magnitude of the last residual pass that ran
       to its end; a pass stopped at the swap time or by a ``clk_smp`` reset
       leaves it unchanged

The sweep number is the count of markers taken since the ``clk_smp`` reset,
modulo 256, and the first sweep after the reset is 0.

``STATUS`` bits 1 and 2 follow ``smp_rst_n`` and ``core_rst_n`` through a
synchronizer in ``hclk``. Each bit is set at the first ``hclk`` edge after
its pin falls and cleared at the third after it rises. The bits do not
include the domain's reset hold, so a domain can still be in reset for some
of its own cycles after its bit has cleared.

``ahb_irq`` is a register in ``hclk``. At each ``hclk`` edge it takes 1 if
``IRQ_STATUS & IRQ_ENABLE`` is not zero and ``CTRL.irq_mask`` is 0, from the
values that the three registers held before that edge, so it follows them
one cycle later. While ``irq_mask`` is 1, ``ahb_irq`` stays 0 and
``IRQ_STATUS`` still records every event; one cycle after ``irq_mask``
returns to 0, ``ahb_irq`` follows ``IRQ_STATUS & IRQ_ENABLE`` again. Each
counter stops at 0xFFFF.

``STATUS.idle`` is 1 when ``CTRL.enable`` is 0, no window, fit, conversion
or result is pending in ``clk_smp``, and ``clk_core`` is not building a map.
A complete map that waits for its swap does not hold it off. It is taken from
synchronized busy levels of both domains, which include ``CTRL.enable``, and
reads 1 after they have been low for 4 consecutive ``hclk`` cycles. Writing 1
to ``CTRL.enable`` clears it at once.

``IRQ_STATUS`` bit 0 is set when an accepted map swaps, and bit 1 when a
rejection is decided. A rejection of a later sweep can therefore be reported
before the swap of an earlier one. Bit 2 is set by every event that
``COUNT_OVERRUN`` counts, in the same ``hclk`` cycle as the count, and never
by a gate or residual rejection or an abort. An overrun also sets bit 1, as
every rejection does, so firmware that knows only bits 0 and 1 sees no
change. Bits 0 to 2 are cleared by writing 1 and enabled into ``ahb_irq`` by
the same bits of ``IRQ_ENABLE``.

Writing 1 to bit ``n`` of ``IRQ_SET`` sets ``IRQ_STATUS`` bit ``n`` (``n`` = 0
to 2), as an event of that kind would, so that firmware can test its handler
and the interrupt wiring without running sweeps. The write takes effect at
the same edge as every ``hclk`` register write, the end of the cycle after
its data phase, and a read of ``IRQ_STATUS`` right behind it sees the bit. It
changes no counter and no other bit, and is served whatever state the
``clk_smp`` and ``clk_core`` domains are in. Bits of ``IRQ_SET`` that the
table does not name are ignored; a read returns 0 with one wait state.

``CTRL.irq_mask`` lives in ``hclk``, while ``CTRL.enable`` lives in
``clk_smp``. A ``CTRL`` write is carried to ``clk_smp`` as before, and
``irq_mask`` takes bit 1 of its data at the edge at which the write completes
with OKAY (the edge at which ``ahb_hreadyout`` rises). A ``CTRL`` write that
ends with ERROR, because ``clk_smp`` is in reset, leaves ``irq_mask`` as it
was. A ``CTRL`` read returns ``enable`` from ``clk_smp`` and ``irq_mask``
from ``hclk``. Only ``ahb_hresetn`` resets ``irq_mask``; resets of
``clk_smp`` and ``clk_core`` keep it.

The ``clk_smp`` registers from ``WINDOW_START`` to ``D`` are read and written
in a pending copy, which the sweep takes over at its marker (:doc:`plan`,
Configuration). A read returns the pending copy. ``SWEEP_LAST`` is taken
when the input stage takes the marker, 31 ``clk_smp`` cycles before the
other registers are taken at the unwrap stage (more with gaps in
``adc_valid``), so each value applies to its own sweep from the marker
sample on. A value that lies far enough before the end of the sweep's
window makes the swap come before the map can be complete, and the sweep is
then counted as an overrun (:doc:`plan`, Map deadline, gives the bound).

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - basis write against a running fit
     - cannot meet: a basis access is served only while ``STATUS.idle`` is
       1, and ends with an ERROR otherwise
   * - read-back against the residual pass
     - cannot meet: read-back is served only while idle, else ERROR
   * - map read against a swap
     - a read issued in the swap cycle or later returns the new map, one
       issued earlier the old map
   * - map read against the map being written
     - cannot meet: the generator writes only the inactive bank
   * - configuration write against a sweep in flight
     - the write lands in the pending copy, and the sweep in flight keeps its
       active copy until its swap decision; the next marker takes it over
   * - ``SWEEP_LAST`` write against a marker
     - a write that lands before the input stage takes the marker applies
       to that sweep and a later one to the next sweep, also in the 31
       cycles in which other registers written then still apply to that
       sweep
   * - configuration write during a deferred copy
     - waits, with AHB wait states, until the copy is done
   * - clearing ``CTRL.enable`` during a window
     - the window is aborted at once and counted as aborted
   * - two events in one ``hclk`` cycle
     - both are counted, in any order
   * - ``IRQ_STATUS`` write-one-to-clear against a new event of the same kind
     - the bit stays set; for bit 2 the event is an overrun, which also keeps
       bit 1 set
   * - ``smp_rst_n`` or ``core_rst_n`` while ``IRQ_STATUS`` bit 2 is set
     - the bit stays set until it is cleared by writing 1 or by
       ``ahb_hresetn``; a peer reset makes no overrun (work dropped by a reset
       is counted as aborted)
   * - ``IRQ_SET`` bit ``n`` written against an event that sets bit ``n``
       in the same cycle
     - the bit is set; the event is counted as usual
   * - ``IRQ_SET`` bit ``n`` written while ``IRQ_ENABLE`` bit ``n`` is 0
     - ``IRQ_STATUS`` bit ``n`` is set and ``ahb_irq`` does not rise for it;
       it rises one cycle after the bit is enabled, unless cleared first
   * - ``IRQ_SET`` written while ``CTRL.irq_mask`` is 1
     - ``IRQ_STATUS`` is set and ``ahb_irq`` stays 0; it rises one cycle
       after ``irq_mask`` returns to 0 if the bit is set and enabled then
   * - ``IRQ_SET`` written while ``smp_rst_n`` or ``core_rst_n`` holds its
       domain in reset, or in the first cycle after that reset ends
     - served with no wait state, and the bit is set; neither reset clears
       ``IRQ_STATUS`` or ``irq_mask``
   * - ``IRQ_SET`` written while ``ahb_hresetn`` is 0, or in the cycle in
       which it asserts
     - lost: the reset holds ``IRQ_STATUS`` at 0 and the slave takes no
       transfer
   * - ``IRQ_SET`` written in the first cycle after ``ahb_hresetn`` is
       released
     - served, like the first transfer after every release: the bit is set
       at the end of the cycle after the data phase
   * - ``CTRL`` written with ``irq_mask`` 1 while ``IRQ_STATUS &
       IRQ_ENABLE`` is not 0
     - ``ahb_irq`` falls one cycle after the write completes, and
       ``IRQ_STATUS`` keeps its bits
   * - ``CTRL`` written with ``irq_mask`` 0 while ``IRQ_STATUS &
       IRQ_ENABLE`` is not 0
     - ``ahb_irq`` rises one cycle after the write completes
   * - a counter write against an event of that counter
     - the counter is cleared and the event is lost or counted; the order is
       free
   * - an AHB access that meets a peer reset
     - ERROR, see below

Reset of one domain alone
-------------------------

.. list-table::
   :header-rows: 1

   * - reset
     - that domain
     - the other domains
   * - ``smp_rst_n``
     - front end, window, fit and every ``clk_smp`` register return to their
       reset values (``CTRL.irq_mask``, held in ``hclk``, is kept), a
       result not yet acknowledged is lost, both phase banks are free; an
       abort or overrun that ``clk_smp`` has decided but ``hclk`` has not
       yet taken from the event channel is lost with its count and its
       ``IRQ_STATUS`` bit, which a fall up to 1 ``clk_smp`` and 2 ``hclk``
       cycles after the decision can do, or up to 5 and 6 while the channel
       still carries an earlier event (:doc:`plan`, Sweep outcome)
     - ``clk_core`` drops a map it is still building and counts it as
       aborted, while a complete map that passed its residual pass swaps on
       time; the AHB slave ends a waiting ``clk_smp`` access with ERROR,
       except one that ends in the first ``hclk`` cycle after the assertion
       (the first two with the synchronizer), which ends OKAY with the
       register's value, and answers new ones with ERROR while it sees the
       domain in reset; an access after that waits until the domain's
       reset hold has ended
   * - ``core_rst_n``
     - the evaluators, walker and map port return to their reset values;
       ``map_ready`` and ``map_bank`` are 0 and the map contents are kept;
       an outcome that ``clk_core`` has decided but ``hclk`` has not yet
       taken from the event channel is lost with its count and its
       ``IRQ_STATUS`` bit, also for a sweep whose map has swapped, which a
       fall up to 1 ``clk_core`` and 2 ``hclk`` cycles after the decision
       (after ``map_swap`` rises, for an accepted sweep) can do, or up to 4
       and 6 while the channel still carries an earlier event (:doc:`plan`,
       Sweep outcome)
     - ``clk_smp`` takes back both phase banks and drops a result not yet
       acknowledged, counting it as aborted; a sweep whose end ``clk_smp``
       found before the last of its edges that see the reset has lost its
       swap timer (Map port), so
       its window is aborted or not started and it counts as aborted; the
       AHB slave ends a waiting
       ``clk_core`` access or read-back with ERROR, except one that ends
       in the first ``hclk`` cycle after the assertion (the first two with
       the synchronizer), which ends OKAY with the value of the register or
       word
   * - ``ahb_hresetn``
     - every ``hclk`` register, counter and interrupt, ``CTRL.irq_mask``
       included, returns to its reset value; the first transfer after the
       release is served
     - ``clk_smp`` and ``clk_core`` clear their ends of the register and
       event channels and keep their registers and their sweep in flight;
       events during the reset and in the first 3 ``clk_smp`` or
       ``clk_core`` cycles after its release are not counted

After the two-flop synchronizer releases it, the ``clk_smp`` or
``clk_core`` domain stays in reset for a hold of 9 of its own cycles. It
leaves reset 11 of its own cycles after the pin rises and takes input from
the 12th edge, so that edge takes the first ADC sample or map request, and
the 11th is ignored.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - revision
     - ``ID``
     - change
   * - 1.0
     - 0x4B43_0100
     - first release
   * - 1.1
     - 0x4B43_0101
     - ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 2, overrun. An overrun says that
       the sweep rate and the map deadline no longer fit together, which
       firmware must act on at once, while a gate or residual rejection is a
       quality event that can be counted later.
   * - 1.2
     - 0x4B43_0102
     - ``IRQ_SET`` at 0x0024 and ``CTRL.irq_mask``, both in ``hclk``, so
       that firmware can test its interrupt handler and wiring without
       sweeps, and hold ``ahb_irq`` low while it works through
       ``IRQ_STATUS``. Releases 1.1 and 1.2 carry revision 1.1. Release
       1.3 carries revision 1.2 as a metal-only change of release 1.2, and
       release 1.4 carries it in a layout rebuilt from synthesis, with no
       change at the ports or registers. Release 1.5 is revision 1.2 with
       clock gates on idle SRAM ports and register banks, and nothing
       changes at the ports or registers.
