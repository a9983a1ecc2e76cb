Interface
=========

This page specifies what ``dpd_estimator`` does at its ports: the streams, the
configuration packets and registers, the coefficient stream, resets and the clock
switch. Every stream is valid/ready: a transfer happens on a rising edge of the
stream's clock at which both ``valid`` and ``ready`` are high. A ``valid`` once raised
stays high, with its data unchanged, until the transfer.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 12 40

   * - Port
     - Dir
     - Edge
     - Clock
     - Function
   * - ``s_ref_tdata[127:0]``, ``s_ref_tvalid``
     - in
     - west
     - sample
     - Reference samples, four beams
   * - ``s_ref_tready``
     - out
     - west
     - sample
     -
   * - ``s_obs_tdata[31:0]``, ``s_obs_tvalid``
     - in
     - west
     - sample
     - Coupler observation
   * - ``s_obs_tready``
     - out
     - west
     - sample
     -
   * - ``m_ref_tdata[127:0]``, ``m_ref_tvalid``
     - out
     - east
     - sample
     - Reference to the actuator
   * - ``m_ref_tready``
     - in
     - east
     - sample
     -
   * - ``m_coef_addr[5:0]``, ``m_coef_data[63:0]``, ``m_coef_last``, ``m_coef_valid``
     - out
     - east
     - core
     - Coefficient writes
   * - ``m_coef_ready``
     - in
     - east
     - core
     -
   * - ``s_cfg_data[31:0]``, ``s_cfg_valid``
     - in
     - north
     - core
     - Configuration packets
   * - ``s_cfg_ready``
     - out
     - north
     - core
     -
   * - ``m_cfg_data[31:0]``, ``m_cfg_valid``
     - out
     - north
     - core
     - Responses and events
   * - ``m_cfg_ready``
     - in
     - north
     - core
     -
   * - ``core_clk``, ``smp_a_clk``, ``smp_b_clk``, ``scan_clk``
     - in
     - south
     -
     - Clocks
   * - ``core_rst_n``, ``smp_rst_n``
     - in
     - south
     -
     - Asynchronous resets, active low
   * - ``test_mode``, ``scan_en``, ``scan_in[15:0]``
     - in
     - south
     - scan
     - Test; 0 in functional use
   * - ``scan_out[15:0]``
     - out
     - south
     - scan
     - Scan chain outputs, 0 while ``scan_en`` is low

The sample clock is ``smp_a_clk`` or ``smp_b_clk`` as selected (``STATUS`` bit 3).
Every data and handshake port is registered next to its pin. Port budgets are in
:doc:`integration`.

Sample formats
--------------

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Format
   * - Beam ``b`` I, reference
     - ``s_ref_tdata[32b+15:32b]``
     - Q1.15
   * - Beam ``b`` Q, reference
     - ``s_ref_tdata[32b+31:32b+16]``
     - Q1.15
   * - Observation I
     - ``s_obs_tdata[15:0]``
     - Q1.15
   * - Observation Q
     - ``s_obs_tdata[31:16]``
     - Q1.15
   * - Coefficient real
     - ``m_coef_data[31:0]``
     - Q8.24
   * - Coefficient imaginary
     - ``m_coef_data[63:32]``
     - Q8.24

Reference pass-through
----------------------

Every beat accepted on ``s_ref_*`` appears unchanged on ``m_ref_*``, in order, none
lost or repeated. With ``m_ref_tready`` high and no backlog left from earlier
back-pressure, a beat accepted at sample edge ``k`` drives ``m_ref_tvalid`` with its data
from edge ``k + 4``, in mode A and mode B alike and before and after a clock switch.
Back-pressure on ``m_ref_tready`` stops the stages one by one; ``s_ref_tready`` falls once
the west stage is full, and no beat is lost. ``s_ref_tready`` is also low while the block
is paused for a clock switch and while either reset is in effect (see below).

Capture
-------

A ``START`` packet starts an update. The capture begins at the first sample edge at
which a reference beat is accepted after the start reaches the sample domain. Call
that beat ``x(0)``. The start reaches the sample domain within 16 sample cycles
of the ``START`` response, counted from the cycle in which the response is first offered
on ``m_cfg``, whether or not ``m_cfg_ready`` takes it then. A beat sent later than that is
``x(0)`` or later. The capture takes:

- ``x(-3)``, ``x(-2)``, ``x(-1)``: the last three reference beats accepted before
  ``x(0)`` (zero for beats not received since the sample reset), and
  ``x(0) .. x(N-1)``;
- the observation beats ``y(d) .. y(d+N-1)``, where ``y(0)`` is the first observation
  beat accepted at or after the edge of ``x(0)``.

Alignment is by beat count, so the neighbours must keep both streams continuous
(valid in every cycle) and ``m_ref_tready`` high during a capture for beat ``n`` of each
stream to belong to the same sample period. Back-pressure on ``m_ref`` stops the
reference while the observation goes on. ``s_obs_tready`` is high whenever the sample
domain is out of reset and not paused; observation beats outside a capture are dropped.
The capture FIFO is drained faster than it fills in both modes; if it should fill, the
capture sets ``STATUS`` bit 5 and the update ends with ``UPDATE_ABORTED``.

Configuration packets
---------------------

A packet is a header word followed by ``length`` payload words on ``s_cfg_*``.

.. list-table:: Header
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - ``type``
   * - 27:20
     - ``length``, the number of payload words
   * - 19:0
     - ``arg``

.. list-table:: Packet types
   :header-rows: 1
   :widths: 10 12 10 30 38

   * - Type
     - Name
     - Length
     - ``arg``
     - Effect
   * - 0x1
     - ``WRITE``
     - 1
     - [7:0] register address
     - Writes the payload word to the register
   * - 0x2
     - ``READ``
     - 0
     - [7:0] register address
     - Returns the register in a second response word
   * - 0x3
     - ``START``
     - 0
     - 0
     - Starts an update
   * - 0x4
     - ``LOAD``
     - 128
     - 0
     - Writes ``x`` (words ``2j`` and ``2j+1`` are entry ``j``'s real and imaginary
       parts) and sends it east
   * - 0x5
     - ``SWITCH``
     - 0
     - [0] target: 0 ``smp_a_clk``, 1 ``smp_b_clk``
     - Runs the clock-switch sequence
   * - 0x6
     - ``RESUME``
     - 0
     - 0
     - Ends the pause after a switch

A header whose ``length`` differs from its type's, or whose ``arg`` has a bit set
outside the defined field, is malformed. The block then takes the ``length`` payload
words that the header announces, changes nothing and responds ``MALFORMED``. Types
0x0 and 0x7 to 0xF are unknown: the block takes ``length`` payload words and responds
``UNKNOWN``. Every packet gets exactly one response. A ``READ`` with status ``OK`` adds a
data word directly after the response.

Responses and events
--------------------

.. list-table:: Words on ``m_cfg_data``
   :header-rows: 1

   * - Bits
     - Response
     - Event
   * - 31:28
     - 0x8
     - 0x9
   * - 27:24
     - packet type
     - event code
   * - 23:20
     - status
     - 0
   * - 19:0
     - ``arg`` of the packet
     - [7:0] iterations applied (``UPDATE_DONE``), [0] selected clock (``SWITCH_DONE``)

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - ``OK``
     - Done or started
   * - 1
     - ``BUSY``
     - Refused because the resource is in use (see below); nothing changed
   * - 2
     - ``MALFORMED``
     - Bad length or reserved ``arg`` bits
   * - 3
     - ``UNKNOWN``
     - Unknown type
   * - 4
     - ``BAD_ADDRESS``
     - No register at the address, or a write to a read-only register
   * - 5
     - ``BAD_VALUE``
     - Value outside the register's range; the register keeps its value

A packet with several faults gets the status of the first that applies, in the order
``UNKNOWN``, ``MALFORMED``, ``BAD_ADDRESS``, ``BUSY``, ``BAD_VALUE``. A ``WRITE`` of an
out-of-range value while an update runs is therefore answered ``BUSY``, and a malformed
``START`` during an update ``MALFORMED``.

.. list-table:: Event codes
   :header-rows: 1

   * - Code
     - Name
     - When
   * - 1
     - ``UPDATE_DONE``
     - After the last coefficient of an update is taken
   * - 2
     - ``UPDATE_ABORTED``
     - A capture was abandoned by a sample-domain reset or a full FIFO; ``x`` unchanged
   * - 3
     - ``SWITCH_DONE``
     - The sample root runs on the new clock; the block stays paused
   * - 4
     - ``READY``
     - After the identity vector sent after a core reset is taken

A response is offered from the edge after its packet's last word is taken, behind any
event already waiting. Words leave in the order they are made, and an event and a response
made in the same cycle leave event first. An event is made in the cycle in which ``STATUS``
first shows the change that it reports, so a response decided on the new state leaves after
it. Events that fall due in the same cycle leave one
a cycle, lowest code first, so ``SWITCH_DONE`` goes ahead of a ``READY`` due with it. At
most one event of each code waits; a second one of the same code before the first leaves
is not possible in normal operation, since each needs a new packet. ``s_cfg_ready``
is low while a response or event waits for ``m_cfg_ready``, so back-pressure on
``m_cfg_ready`` stops the packet input too.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 28 40

   * - Addr
     - Name
     - Access
     - Reset value
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - ``0xCAB10000 + LANES``
     -
   * - 0x01
     - ``CAPTURE_LEN``
     - RW
     - 1024
     - ``N``, 16 to 1024 in steps of 4
   * - 0x02
     - ``DELAY``
     - RW
     - 0
     - ``d``, 0 to 255 samples
   * - 0x03
     - ``GAIN``
     - RW
     - ``0x00001000`` (1.0)
     - [15:0] ``gI``, [31:16] ``gQ``, Q4.12
   * - 0x04
     - ``ITERATIONS``
     - RW
     - 32
     - 1 to 32
   * - 0x05
     - ``STATUS``
     - RO
     - 0
     - [0] update running, [1] switch running (from the ``SWITCH`` response to
       ``SWITCH_DONE``, including the wait for a capture), [2] paused (from
       ``SWITCH_DONE`` until ``RESUME`` or another ``SWITCH``), [3] sample clock
       (0 A, 1 B), [4] coefficient send running, [5] FIFO full seen in the last
       capture, [6] last update aborted, [7] last CG stopped before ``ITERATIONS``,
       [15:8] iterations applied in the last update. After an aborted update, bits 7
       and 15:8 are 0.
   * - 0x06
     - ``UPDATES``
     - RO
     - 0
     - Completed updates
   * - 0x07
     - ``PERF_GRAM``
     - RO
     - 0
     - Worst build cycles a sample in the last completed update
   * - 0x08
     - ``PERF_CG``
     - RO
     - 0
     - Longest CG iteration of the last completed update, in core cycles
   * - 0x09
     - ``PERF_UPDATE``
     - RO
     - 0
     - Core cycles of the last completed update, from the edge that takes the ``START``
       packet to the edge that takes the last coefficient, less 2

All registers return to their reset values on a core reset, except ``STATUS`` bits 1 to 3.
Bits 1 and 2 follow the clock-switch sequence and bit 3 the clock select, and both are reset
only when both resets are in effect.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - ``WRITE`` to ``CAPTURE_LEN``, ``DELAY``, ``GAIN`` or ``ITERATIONS`` while an
       update runs
     - ``BUSY``; the running update is unaffected
   * - ``START`` while an update, a coefficient send (including the identity send
       after reset), a switch or the pause runs
     - ``BUSY``
   * - ``LOAD`` whose header is taken while an update or a coefficient send runs
     - Payload taken, ``BUSY``, ``x`` unchanged
   * - ``LOAD`` during a switch or the pause
     - Allowed; the send uses only ``core_clk``
   * - ``SWITCH`` while a capture is pending or running
     - ``OK``; the sequence waits for the capture to end, then runs while the build,
       CG and send go on
   * - ``SWITCH`` while a switch runs
     - ``BUSY``
   * - ``SWITCH`` during the pause
     - ``OK``; a new sequence starts from the paused state
   * - ``SWITCH`` to the clock already selected
     - Runs the whole sequence without moving the mux, and pauses
   * - ``RESUME`` while a switch runs
     - ``BUSY``
   * - ``RESUME`` when not paused
     - ``OK``, no effect
   * - ``READ`` at any time
     - ``OK`` (or ``BAD_ADDRESS``); registers read as they stand
   * - A core reset during an update
     - The update is lost without an event; the identity vector is sent and
       ``READY`` follows
   * - A sample reset during a capture
     - ``UPDATE_ABORTED``; ``x`` and the live coefficients unchanged. A sample reset that
       takes effect up to four sample cycles after the capture's last beat may abandon it
       or not (run 029).
   * - A sample reset during the build, CG or send
     - No effect on the update
   * - ``START`` whose header is taken while a sample reset is in effect, or up to one
       sample cycle after both domains have left it
     - ``OK``, then ``UPDATE_ABORTED``. In the last three core cycles of the reset and in
       that sample cycle, the capture may begin instead. A later ``START`` is unaffected.
   * - A core reset during a switch or the pause
     - The sequence halts while the reset is in effect and then goes on. A running
       sequence ends with ``SWITCH_DONE``, before or after ``READY``, and the pause lasts
       until ``RESUME``. The sample handshakes stay stopped until ``RESUME``.

Coefficient stream
------------------

An update, a ``LOAD`` and the identity after a core reset each send the 64 entries of
``x`` in address order 0 to 63, with ``m_coef_last`` on address 63. The send follows
``m_coef_ready`` and may stall at any word.

Clock switch
------------

The block exports no sample clock, so the precoder, the observation receiver and the
actuator switch their own clocks. The sequence keeps every neighbour-facing handshake
stopped while any side may be on the other clock:

#. ``SWITCH`` is taken and answered ``OK``. A capture pending or running finishes
   first.
#. The sample domain drops ``s_ref_tready`` and ``s_obs_tready`` and keeps them low.
#. The pass-through drains: the block waits until no accepted beat is held in any
   stage or skid register and ``m_ref_tvalid`` is low. This needs ``m_ref_tready``.
#. The mux disables the current source's gate, waits until that is seen in the new
   source's domain, and enables the new source's gate. The sample root stops for a
   few cycles, and the switch never makes a root phase narrower than the source's.
#. ``SWITCH_DONE`` is sent and the block stays paused: input readies low and
   ``m_ref_tvalid`` low.
#. The neighbours switch their clocks, then send ``RESUME``. The block answers
   ``OK`` and raises the input readies.

No transfer happens on ``s_ref`` or ``s_obs`` from step 2 until ``RESUME``, nor on
``m_ref`` from ``SWITCH_DONE`` until ``RESUME``. The pass-through latency in sample cycles
is the same before and after.

Note that the mux's gate and OR cells rise and fall at slightly different speeds, so the
root's low phase is narrower than the source's at any time, not only around a switch. At
SS it is 504 ps against ``smp_a_clk``'s 508.5 ps, before and after every switch (runs 019 and 032).
Static timing covers this distortion, as the plan's clocking section explains, and a
switch must not cut a phase below what the root carries before it.

Resets
------

Each reset pin acts asynchronously on the synchronizers of both domains; the logic of
a domain enters reset at the first rising edge of its clock after the pin falls and
leaves it at the third rising edge after the pin rises. ``s_cfg_ready`` and the input
readies rise at the third edge after the pin rises, so the first transfer completes at the
fourth. Outputs change only on clock edges.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Core domain
     - Sample domain
   * - ``core_rst_n`` alone
     - Registers to reset values, except ``STATUS`` bits 1 to 3, ``x`` reloaded with the
       identity vector and sent, then ``READY``. ``s_cfg_ready``, ``m_cfg_valid`` and
       ``m_coef_valid`` are low from the first core edge.
     - Input readies low while the core reset is in effect; the pass-through keeps
       its beats and delivers them. The sample clock select does not move. During a
       switch or the pause, the sample handshakes stay stopped until ``RESUME``, and
       ``STATUS`` bits 1 to 3 show the sequence's state and the clock in use.
   * - ``smp_rst_n`` alone
     - A capture in progress, or a ``START`` that meets the reset (see Requests that
       meet), is abandoned (``UPDATE_ABORTED``). Otherwise no effect.
     - Pass-through stages emptied (held beats are lost), input readies and
       ``m_ref_tvalid`` low from the first sample edge. The clock select does not move.
   * - Both
     - As for each alone
     - As for each alone, and the sample clock returns to ``smp_a_clk``

The sample clock returns to ``smp_a_clk`` when both pins are low together, and may also
when one pin falls less than two core cycles after the other rises, because the select is
reset while both internal resets are in effect in the core domain. From mode B the sample
root stops while the mux changes over. If both pins were low together for at least 20 ns,
the input readies rise at the third ``smp_a_clk`` edge after the later pin rises. After
pulses of the minimum 10 ns the root can still be stopped when the pins rise, and in
simulation the readies rise by the fourth edge (run 029).

While either reset is in effect both pointers of the capture FIFO are held at 0 and
the input readies stay low. A transfer that completes at the first edge after a pin
falls is the last one; from that edge on, no handshake completes on the ports of the
domain in reset until after release.

The minimum length of each reset pulse is 10 ns, about five periods of ``smp_b_clk``.
That covers the two-stage synchronizer in the slowest domain and the edge that applies
the internal reset. At power-up both resets must be held together for at least 20 ns, because
the clock select reaches the mux's gate enables through synchronizers in both source
domains, and the sample root carries no defined clock until then. While the sample root is stopped by a switch, a sample reset takes
effect at the root's next edge.
