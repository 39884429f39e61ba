=========================
Templemore-CTE interface
=========================

Templemore-CTE takes one crank word per 0.1-degree crank step and combustion
events from the engine-cycle model on its north edge, and it returns sixteen
cylinder results per step to the sensor-synthesis block on its south edge.
The host reaches the control registers, the per-cylinder parameters and the
ten tables through a request and acknowledge port on its own clock at the
west edge. The function behind these ports is given in Templemore-CTE
specification.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 17 8 8 13 54

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 117.5 MHz.
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - Core reset, active low.
   * - ``crank_valid``
     - in
     - 1
     - ``clk``
     - A crank word is offered on ``crank_data``.
   * - ``crank_ready``
     - out
     - 1
     - ``clk``
     - ``RUN`` is set and the crank input register is empty.
   * - ``crank_data``
     - in
     - 32
     - ``clk``
     - Crank word (see Crank steps).
   * - ``event_valid``
     - in
     - 1
     - ``clk``
     - A combustion event is offered on ``event_data``.
   * - ``event_ready``
     - out
     - 1
     - ``clk``
     - The event register can take an event (see Combustion events).
   * - ``event_data``
     - in
     - 32
     - ``clk``
     - Event word (see Combustion events).
   * - ``result_valid``
     - out
     - 1
     - ``clk``
     - A cylinder result is on ``result_data``.
   * - ``result_ready``
     - in
     - 1
     - ``clk``
     - The sink takes the result.
   * - ``result_data``
     - out
     - 64
     - ``clk``
     - Result word (see Results).
   * - ``host_clk``
     - in
     - 1
     -
     - Host clock, 50 MHz, asynchronous to ``clk``.
   * - ``host_rst_n``
     - in
     - 1
     - asynchronous
     - Host front-end reset, active low.
   * - ``reg_req``
     - in
     - 1
     - ``host_clk``
     - Request level, held until ``reg_ack``.
   * - ``reg_write``
     - in
     - 1
     - ``host_clk``
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 12
     - ``host_clk``
     - Word address.
   * - ``reg_wdata``
     - in
     - 32
     - ``host_clk``
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - ``host_clk``
     - High for one cycle when the access is done.
   * - ``reg_rdata``
     - out
     - 32
     - ``host_clk``
     - Read data, valid while ``reg_ack`` is high.
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable, also the test enable of the clock gates.
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode. The reset ports bypass the reset synchronizers.
   * - ``scan_in``
     - in
     - 8
     - see description
     - Scan chain inputs. Chains 0 to 6 are on ``clk``, chain 7 on
       ``host_clk``.
   * - ``scan_out``
     - out
     - 8
     - see description
     - Scan chain outputs, same chains. Tied low in the RTL and connected
       when the flow stitches the chains.

Each output comes from a flop, and each input goes straight into a flop
whose only logic is its load enable. The budgets outside the block are
3.4 ns on the ``crank_``, ``event_`` and ``result_`` ports and 11 ns on the
``reg_`` and ``scan_`` ports and the resets.

The three streaming ports follow the usual valid and ready rules. A word is
transferred at a rising edge of ``clk`` at which valid and ready are both
high. Once ``result_valid`` is high it stays high, with ``result_data``
unchanged, until the result is transferred. The block expects the same of
``crank_valid`` and ``event_valid``.


Crank steps
===========

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Description
   * - 31:16
     - reserved
     - Ignored. Write zero.
   * - 15:0
     - ``rpm``
     - Engine speed in rpm, unsigned.

Each accepted crank word starts one crank step. The crank input register
holds one word, and ``crank_ready`` is high when the core is out of reset,
``CONTROL.RUN`` is set and that register is empty. A word waits in the
register until its step starts, which happens on an unburned (even) cycle of
the slot schedule once the previous step has issued all its slots and
``RUN`` is still set. The register empties at the step start, and
``crank_ready`` is high again in the next cycle. With ``crank_valid`` held
high and the result sink ready, a step starts every 128 cycles.

The first step of a run has the angle ``START_ANGLE``, and each later step
adds one, modulo 7200. The speed of step *k* enters the wall heat of
step *k* + 1, since per-step values are computed a step ahead. The first
crank word of a run is used twice: it starts a priming step, which computes
the first step's per-step values with its speed and gives no result, and then
the first step. It therefore stays in the input register for one more step
time (128 cycles), ``crank_ready`` and ``event_ready`` stay low meanwhile,
and the first results of a run come one step time later than those of later
steps.

``crank_ready`` stays low while ``RUN`` is clear. A word accepted before
``RUN`` was cleared stays in the register and starts the first step of the
next run.


Combustion events
=================

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Description
   * - 31:28
     - ``cylinder``
     - Cylinder number *n*, 0 to 15.
   * - 27
     - ``pilot``
     - 1 for a pilot event (second Wiebe function), 0 for a main event.
   * - 26:25
     - reserved
     - Ignored. Write zero.
   * - 24:12
     - ``soc``
     - Start of combustion as a local angle of the cylinder, 0.1 degree,
       0 to 7199.
   * - 11:0
     - ``heat``
     - Heat release in J per gram of charge, unsigned integer.

The event register holds one event. ``event_ready`` is high when the core is
out of reset, the event register is empty and no accepted crank word is
waiting for its step to start. An accepted event is applied at the start of
the next crank step, and the register then empties. At most one event can
therefore be applied per crank step, and an event applies to the first step
whose crank word is accepted in the same cycle as the event or later.
``EVENT_COUNT`` and ``PILOT_COUNT`` count events when they are accepted.

Applying a main event to cylinder *n* arms it with the event's ``soc`` and
``heat``, replacing an armed event that has not started yet. The burn starts
in the first step after the one at whose start the event was applied in
which the cylinder's local angle equals ``soc`` inside its window from
``IVC`` to ``EVO``. An event applied at the start of step *k* can therefore
start a burn at step *k* + 1 at the earliest. An event that waits for the
first crank word of a run is applied at the start of the priming step, so it
can start a burn in the first step.
An armed event whose ``soc`` is not reached stays armed into the next engine
cycle. A ``soc`` of 7200 or more never matches. Event state is cleared by the
core reset only, not by a run start. An event is used up only when the step
in which its burn starts begins. If ``RUN`` is cleared before that step
begins, the event is still armed in the next run and starts its burn there by
the rule above. This includes an event applied at the priming step whose burn
is due in the first step.

In ``diesel`` a pilot event does for the cylinder's second Wiebe function
what a main event does for the main function. Applying it arms the second
function with the event's ``soc`` and ``heat``, replacing an armed pilot
event that has not started yet, and it leaves the main function's event
state as it is. The second function starts by the rule above with the
pilot's ``soc``, and a pilot event that arrives while the second function
burns stays armed for a later engine cycle. ``IVC`` ends the burns of both
functions. The heat released by the combined burn is the main event's
``heat`` once the main function has started in the engine cycle, and the
pilot event's before that. How the two functions combine is given in
Templemore-CTE specification, Diesel revision.

In ``base`` a pilot event is counted, held in the event register like any
other event, and dropped when it is applied.


Results
=======

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Description
   * - 63:60
     - ``cylinder``
     - Cylinder number, 0 to 15.
   * - 59:40
     - ``pressure``
     - Cylinder pressure at the end of the step, Q10.10 bar (unsigned,
       saturated).
   * - 39:24
     - ``temperature``
     - Mass-weighted mean gas temperature at the end of the step, Q13.3 K
       (unsigned, saturated).
   * - 23:0
     - ``torque``
     - Indicated work of the step, the sum of p dV over its eight
       sub-steps, signed, LSB 2^-14 bar cm3, saturated.

Each crank step delivers one result per cylinder, active or not, in
the order 0, 8, 1, 9, 2, 10 and so on up to 7, 15. The fields are computed as
given in Templemore-CTE specification, State loop. ``RESULT_COUNT`` counts
transferred results.

``result_ready`` drives the load enable of the output register directly.
While it is low the output register holds its result, and the sixteen-entry
result FIFO behind it fills. The sequencer holds one credit per FIFO entry
and takes a credit for each result when it issues the slot of a cylinder's
eighth sub-step. When credits are short it holds slot issue for whole slots
and restarts on the unburned phase. If the output register holds a result of
the step before, the FIFO holds the sixteen results of one step and the next
step has issued its slots up to its eighth sub-step, the first result of that
next step is transferred at the 26th or 27th rising edge of ``clk`` after
``result_ready`` rises, depending on the phase of the slot schedule. No
result is lost or repeated, and the order stays the same.
A held step takes longer, and the next crank word waits in the input
register until it can start.


Register port
=============

Protocol
--------

1. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and, for a write,
   ``reg_wdata``, and hold all of them stable until ``reg_ack`` is high.
2. ``reg_ack`` is high for exactly one ``host_clk`` cycle. For a read,
   ``reg_rdata`` is valid in that cycle. For a write it carries no
   information.
3. You may keep ``reg_req`` high into the next request. The next command
   must then be on the bus from the cycle after ``reg_ack``. Otherwise you
   lower ``reg_req`` and may raise it again in any later cycle.

The front end captures a request only after the previous handshake across
the clock domains is complete. The delay from ``reg_req`` to ``reg_ack``
therefore depends on the phase of the two clocks, and a table read also
waits for the memory. Any address can be accessed, and all accesses
complete. Unused addresses read zero and ignore writes. Fields narrower
than 32 bits read back with zeros above them, signed fields included, and
the bits above them are ignored on write. No read has a side effect, and a
repeated write leaves the same state as a single one, so you can repeat any
access whose acknowledge was lost.

Address map
-----------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Addresses
     - Contents
   * - 0x000 to 0x03F
     - Identification, control, status, constants and counters
   * - 0x040 to 0x04F
     - Table select and table status
   * - 0x100 to 0x1FF
     - Sixteen registers per cylinder at 0x100 + 16 *n*
   * - 0x400 to 0x7FF
     - Table window
   * - all others
     - Unused

Control and status
------------------

.. list-table::
   :header-rows: 1
   :widths: 9 21 9 13 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x43544531
     - [31:0] ASCII "CTE1"
   * - 0x001
     - ``REVISION``
     - RO
     - 1 or 2
     - [31:0] number of Wiebe functions, 1 in ``base``, 2 in ``diesel``
   * - 0x002
     - ``CONTROL``
     - RW
     - 0
     - [0] ``RUN``. Set to start a run, clear to halt after the step in
       progress (see Run control).
   * - 0x003
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] ``BUSY`` (RO), the sequencer is not halted or a slot is in
       flight. [1] ``TABLE_ERROR`` (W1C), set by a refused table window
       access, cleared by writing 1.
   * - 0x004
     - ``START_ANGLE``
     - RW
     - 0
     - [12:0] engine angle of the first step of a run, 0.1 degree, 0 to 7199
   * - 0x005
     - ``START_PRESSURE``
     - RW
     - 0
     - [31:0] pressure outside each cylinder's window (gas exchange),
       Q10.22 bar
   * - 0x006
     - ``WALL_TEMPERATURE``
     - RW
     - 0
     - [23:0] cylinder wall temperature *Tw*, Q13.11 K
   * - 0x007
     - ``WOSCHNI_CONSTANT``
     - RW
     - 0
     - [23:0] wall-heat constant *cw*, log2, sQ6.17
   * - 0x008
     - ``GAS_CONSTANT_LOG``
     - RW
     - 0
     - [23:0] log2 of the gas constant in J/(g K), sQ6.17
   * - 0x009
     - ``STEP_COUNT``
     - RO
     - 0
     - [31:0] crank steps started since the run started, cleared at run
       start, wraps at 2^32. The priming step is not counted.
   * - 0x00A
     - ``EVENT_COUNT``
     - RO
     - 0
     - [31:0] main events accepted, wraps at 2^32
   * - 0x00B
     - ``PILOT_COUNT``
     - RO
     - 0
     - [31:0] pilot events accepted, wraps at 2^32
   * - 0x00C
     - ``RESULT_COUNT``
     - RO
     - 0
     - [31:0] results transferred on ``result_``, wraps at 2^32
   * - 0x00D
     - ``ENGINE_ANGLE``
     - RO
     - 0
     - [12:0] engine angle of the step now running, or of the last step.
       Set to ``START_ANGLE`` when a run starts. It reads ``START_ANGLE``
       during the priming step.

``EVENT_COUNT``, ``PILOT_COUNT`` and ``RESULT_COUNT`` are cleared by the
core reset only. Writes to read-only registers are ignored.

Table select
------------

.. list-table::
   :header-rows: 1
   :widths: 9 21 9 13 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x040
     - ``TABLE_SELECT``
     - RW
     - 0
     - [3:0] memory reached by the table window, coded below
   * - 0x041
     - ``TABLE_STATUS``
     - RO
     - 0
     - [0] ``TABLE_ERROR``, the same sticky bit as ``STATUS[1]``

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - ``TABLE_SELECT``
     - Memory
     - Depth (words)
     - Layout
   * - 0, 11 to 15
     - none
     -
     -
   * - 1 (lane 0), 6 (lane 1)
     - unburned state
     - 64
     - state word
   * - 2 (lane 0), 7 (lane 1)
     - burned state
     - 64
     - state word
   * - 3 (lane 0), 8 (lane 1)
     - property map
     - 512
     - property word
   * - 4 (lane 0), 9 (lane 1)
     - geometry table
     - 512
     - geometry word
   * - 5 (lane 0), 10 (lane 1)
     - log/exp table
     - 256
     - log/exp word

The word layouts are given in Templemore-CTE specification, Memories.

Per-cylinder registers
----------------------

Cylinder *n* (0 to 15) has registers at 0x100 + 16 *n* + *r*. All are RW
with reset value 0.

.. list-table::
   :header-rows: 1
   :widths: 6 22 9 13 50

   * - *r*
     - Name
     - Bits
     - Format
     - Meaning
   * - 0
     - ``OFFSET``
     - [12:0]
     - 0.1 degree
     - Firing offset of the cylinder against the engine angle, 0 to 7199
   * - 1
     - ``IVC``
     - [12:0]
     - 0.1 degree
     - Intake valve closing, local angle, 0 to 7199
   * - 2
     - ``EVO``
     - [12:0]
     - 0.1 degree
     - Exhaust valve opening, local angle, 0 to 7199
   * - 3
     - ``WIEBE_LOG_A``
     - [15:0]
     - sQ3.12
     - log2 of the Wiebe parameter *a*, in xb = 1 - 2^(-a u^(m+1))
   * - 4
     - ``WIEBE_M1``
     - [11:0]
     - Q3.9
     - Wiebe shape parameter plus one, *m* + 1
   * - 5
     - ``WIEBE_RATE``
     - [17:0]
     - LSB 2^-22
     - Increment of *u* per crank step, 1 / burn duration in steps
   * - 6
     - ``KERNEL``
     - [15:0]
     - Q0.16
     - Kernel mass over trapped mass
   * - 7
     - ``MASS_SCALE``
     - [15:0]
     - Q0.16
     - 1 / (1 + ``KERNEL``)
   * - 8
     - ``GAS_MASS``
     - [17:0]
     - Q2.16
     - Trapped mass times gas constant, bar cm3/K
   * - 9
     - ``PRESSURE``
     - [31:0]
     - Q10.22 bar
     - The cylinder's pressure. A write loads it, a read returns its present
       value. Reset to 0 by the core reset, not changed by ``RUN``. Write it
       only while halted, consistent with the live state words (see below).
   * - 10, 11
     - reserved
     -
     -
     - Read zero, ignore writes
   * - 12
     - ``WIEBE_LOG_A2``
     - [15:0]
     - sQ3.12
     - log2 of the parameter *a* of the second Wiebe function
   * - 13
     - ``WIEBE_M1_2``
     - [11:0]
     - Q3.9
     - *m* + 1 of the second Wiebe function
   * - 14
     - ``WIEBE_RATE2``
     - [17:0]
     - LSB 2^-22
     - Increment of the second function's progress per crank step,
       1 / its burn duration in steps
   * - 15
     - ``WIEBE_SHARE2``
     - [11:0]
     - Q0.12
     - Share of the charge that the second function burns when complete,
       0 to 4095/4096

An ``IVC`` value from 7200 to 8191 is used as written in the window formula
of Templemore-CTE specification, Cylinder angles.

Registers 12 to 15 hold the second Wiebe function and exist in ``diesel``
only. In ``base`` they read zero and ignore writes, while running too.

Table window
------------

The window at 0x400 to 0x7FF reaches the memory chosen by ``TABLE_SELECT``.
Address bits [9:1] give the word index, taken modulo the depth of the
selected memory, and bit [0] the half (0 for bits 31:0, 1 for bits 63:32).
Word *i* is therefore at 0x400 + 2 *i* and 0x401 + 2 *i*.

* A write to the low half stores ``reg_wdata`` in a holding register, which
  is shared by all memories. It has no reset: its value is undefined after
  power-up, and a core reset leaves it unchanged.
* A write to the high half writes the whole word, ``reg_wdata`` above the
  holding register, to the memory. The holding register keeps its value.
* A read of either half reads the memory afresh and returns that half.

To load a word you write its low half and then its high half. A window
access is refused while ``RUN`` or ``BUSY`` is set, and while
``TABLE_SELECT`` is none (0 or 11 to 15). A refused access is acknowledged,
changes neither the memory nor the holding register, returns zero and sets
``TABLE_ERROR``.


Run control
===========

Writing 1 to ``RUN`` while ``BUSY`` is 0 starts a run. Each cylinder keeps
the pressure in its ``PRESSURE`` register, its pressure increment, per-step
values and burn state (of both functions in ``diesel``) are cleared,
``STEP_COUNT`` is cleared, and the first
step takes the angle ``START_ANGLE``. ``BUSY`` is 1 from then on. Steps start
as crank words arrive. Writing 1 while ``BUSY`` is 1 has no effect, and
``RUN`` keeps its value.

Writing 0 to ``RUN`` clears it at once. A step starts only while ``RUN`` is
set, so the step in progress issues all its slots and delivers its sixteen
results, and no further step starts. ``BUSY`` falls when the last slot has
left the lanes. A crank word that waits in the input register stays there
for the next run. If the result sink holds the port, the step in progress
waits for the credits that it needs, and ``BUSY`` stays 1 until it has
issued its last slot. To start a new run you wait for ``BUSY`` to read 0
and then write 1 again.

The constants and parameters can be written at any time. For results that
match the model, change them only while ``BUSY`` is 0.


Resets
======

Each reset can be asserted alone, at any time. The other domain keeps
running.

Core reset (``rst_n`` low)
   ``crank_ready``, ``event_ready`` and ``result_valid`` go low at once and
   stay low until the reset ends. Words in the crank and event registers and
   in the result FIFO are discarded, slots in flight are dropped, and each
   register, parameter, counter and event state returns to its reset value,
   including ``RUN`` and ``TABLE_SELECT``. A register request that is
   pending, or arrives, during the reset is not acknowledged until the reset
   ends and is then carried out against the reset registers. A window access
   carried out this way is refused, since ``TABLE_SELECT`` is none. The core
   leaves reset through a two-stage synchronizer, and ``event_ready`` rises at
   the third rising edge of ``clk`` after ``rst_n`` rises, not earlier.
   ``crank_ready`` rises once ``RUN`` is set again.

Host reset (``host_rst_n`` low)
   ``reg_ack`` goes low and stays low until the reset ends. A request in
   progress is abandoned without an acknowledge. It may have been carried out
   by the core, and if so it is carried out once. The core and the streaming
   ports are not affected, and a run goes on. After the reset ends, the front
   end takes a new request once its synchronizer has been clocked through,
   a few ``host_clk`` edges later, and shows the acknowledge level low.

The SRAM contents survive both resets. A table write that was acknowledged
is in the memory. You reload the registers and parameters after a core
reset, but not the tables.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Table window access while ``RUN`` or ``BUSY`` is set
     - Refused. Acknowledged, no effect, read data zero, ``TABLE_ERROR``
       set.
   * - Table window access with ``TABLE_SELECT`` none
     - Refused in the same way.
   * - ``TABLE_SELECT`` written while running
     - Stored. It applies to window accesses once the block is halted.
   * - Parameter or constant written while running, registers 12 to 15 in
       ``diesel`` included
     - Stored and used from the next cycle by whatever reads it. Which
       sub-steps and per-step values see the new value depends on the slot
       timing, so the results may differ from the model. A read returns the
       new value.
   * - ``RUN`` written 1 while running
     - No effect.
   * - ``RUN`` written 1 while ``BUSY`` is 1 after ``RUN`` was cleared (the
       last step still issuing or in flight)
     - Ignored. ``RUN`` stays 0 and no run starts. Write 1 again once
       ``BUSY`` reads 0.
   * - Crank word offered while ``RUN`` is clear
     - Waits at the port with ``crank_ready`` low.
   * - Crank word offered while a step runs
     - Accepted if the input register is empty. It waits for its step.
       A further word waits at the port with ``crank_ready`` low.
   * - Event for a cylinder in the middle of its sub-steps
     - Waits in the event register and is applied at the next crank step
       start. The per-step values computed during that step see it. The
       cylinder's slots in flight are unaffected.
   * - Two events, main or pilot, before one crank step
     - The first is accepted. The second waits at the port, since
       ``event_ready`` is low until the next step starts.
   * - Event and crank word in the same cycle
     - Both are accepted. The event is applied at the start of that crank
       word's step.
   * - Event offered while an accepted crank word waits for its step
     - Waits at the port (``event_ready`` low). It is accepted after the step
       starts and applied at the following step.
   * - Main event for a cylinder with an armed main event that has not
       started
     - The new ``soc`` and ``heat`` replace the old ones. An armed pilot
       event is kept.
   * - Main event for a cylinder whose main function is burning
     - The burn goes on undisturbed. The event stays armed, and its burn
       starts at ``soc`` of a later engine cycle, once ``IVC`` has ended the
       present burn.
   * - Pilot event in ``base``
     - Counted in ``PILOT_COUNT`` when accepted, and dropped when applied. It
       occupies the event register until the next step start.
   * - Pilot event in ``diesel`` for a cylinder with an armed pilot event
       that has not started
     - The new ``soc`` and ``heat`` replace the old ones. An armed main event
       is kept.
   * - Pilot event in ``diesel`` for a cylinder whose second function is
       burning
     - The burn goes on undisturbed. The event stays armed, and its burn
       starts at ``soc`` of a later engine cycle, once ``IVC`` has ended the
       present burn.
   * - Main and pilot event for one cylinder in ``diesel``, in either order
     - Each arms its own function at the step start where it is applied,
       and neither changes the other function's state. The results depend
       only on the steps at which the two are applied, not on which came
       first.
   * - Main and pilot burn that start in the same step
     - Both start. The combined burn releases the main event's ``heat``.
   * - Pilot burn that starts while the main function burns
     - The pilot adds its share to the burned mass. The heat stays the main
       event's.
   * - Main burn that starts while the pilot burns
     - From that step on, the combined burn, the rest of the pilot burn
       included, releases the main event's ``heat`` instead of the pilot
       event's.
   * - ``IVC`` reached while either function burns
     - Both burns end and their progress is cleared. Armed events of both
       kinds stay armed, and one whose ``soc`` equals ``IVC`` can start in that
       same step.
   * - Pilot events in ``diesel`` with ``WIEBE_SHARE2`` = 0
     - The second function runs and adds nothing. The results are those of
       ``base`` for the same setup and stream.
   * - Registers 12 to 15 written in ``base``
     - Ignored at any time. They read zero.
   * - ``result_ready`` low
     - The output register holds, the FIFO fills, and slot issue is held for
       whole slots when credits are short. No result is lost or repeated.
   * - Register request during a core reset
     - Carried out once the reset ends, against the reset registers.
   * - Register request cut off by a host reset
     - Carried out at most once, never acknowledged. Repeat it after the
       reset.
   * - Register request that the core had carried out, with a core reset
       before its acknowledge reached the host
     - Carried out again after the reset (a window access is then refused)
       and acknowledged once.
   * - Transfer or request in the first cycle after the core reset ends
     - An event is accepted in the first cycle in which ``event_ready`` is
       high. A crank word waits at the port until ``RUN`` is set. A register
       request is carried out normally, and the registers show their reset
       values.
   * - Register request in the first cycle after the host reset ends
     - Captured once the synchronizer shows the acknowledge level low,
       carried out once and acknowledged normally.


Revisions
=========

``base`` and ``diesel`` have the same ports and the same register map, and
both complete a crank step of all sixteen cylinders every 128 cycles. They
differ in the points below. ``ID`` reads 0x43544531 in both.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - ``base``
     - ``diesel``
   * - ``REVISION``, the number of Wiebe functions
     - 1
     - 2
   * - Registers 12 to 15 of each cylinder
     - read zero, ignore writes
     - RW, reset value 0
   * - Pilot event
     - counted in ``PILOT_COUNT``, dropped when applied
     - counted in ``PILOT_COUNT``, arms the second Wiebe function

With ``WIEBE_SHARE2`` at zero in every cylinder, which is its reset value,
``diesel`` gives the results of ``base`` bit for bit for the same setup and
stream, pilot events included. A stream without pilot events gives the
results of ``base`` whatever the shares. The cases in ``tests/cases``
therefore hold for ``diesel`` as well, except that their setup expects
``REVISION`` to read 1.
