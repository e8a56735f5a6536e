Joinery-MCE interface
=====================

Joinery-MCE is seen from outside through two links for each of its eight channels, a fabric link and a pseudo-channel controller link, together with an AHB-Lite register port, an IEEE 1149.1 TAP and the scan pins.
The partition ``mce_channel`` has the same two links, one channel wide, and control and status ports that the top drives.
Every link port is synchronous to ``clk`` at both levels.
Line format, addresses, memories, clocks and modes are defined in the specification, and the names used here are its names.

Link protocol
-------------

Every link uses valid and ready, and a beat moves in a cycle in which both are high.
A source raises valid without waiting for ready, and holds valid and its payload until the beat moves.

Fabric requests
~~~~~~~~~~~~~~~

A read is one beat with ``fab_req_write`` low, and its data is ignored.
A write is four beats with ``fab_req_write`` high, beat ``b`` carrying values ``4*b`` to ``4*b+3``.
Address, write and id are the same on all four beats.
A request's first beat is the first beat accepted after reset or after the last beat of the previous request.
A request is accepted in the cycle in which its first beat moves, and requests are ordered by acceptance.
Writes are posted and get no response.

Fabric responses
~~~~~~~~~~~~~~~~

A read returns four beats carrying its id, with ``fab_rsp_last`` on the fourth.
Reads return in request order.
What a read returns when it meets a write to its line is given in `Requests that meet`_.

Controller requests
~~~~~~~~~~~~~~~~~~~

A command is the beats up to and including the one with ``pc_req_last``.
A write of ``n`` bursts is ``2*n`` beats, two a burst, each carrying the burst address, data and byte strobes.
A read of ``n`` bursts is ``n`` beats, one a burst with its burst address, and its data and strobes are zero.
Line writes and reads use consecutive bursts from burst 0 of the line, and a line write sets all 16 strobes on every beat.
A metadata fill reads one burst, and a write-back writes one burst whose strobes select the way word's 8 bytes.

Controller responses
~~~~~~~~~~~~~~~~~~~~

The controller returns two beats for each burst read, with ``pc_rsp_last`` on the last beat of each read command.

Controller link assumptions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block relies on three properties of the controller link, and verification must model a controller that has them:

* reads are answered in command order, fills and line reads alike;
* the first beat of a read returns at most 64 cycles after the last beat of its command;
* commands to one burst address take effect in the order in which they left the block, so a read returns the data of the last write to its burst that left before it.

The third property carries the ordering between a posted line write and a later read of the line, and between a write-back and a later fill of the same way word.
The second sets throughput only.
A partition reserves read staging words before a read command leaves, so a later first beat lowers the read rate and loses no data.
The read rate that the specification states is measured with every first beat at 64 cycles.

Resets of the neighbours
~~~~~~~~~~~~~~~~~~~~~~~~

The fabric and the controller link logic are reset with ``rst_n``.
Their reset cancels every transfer in flight, so that no beat of a request or response from before the reset crosses a link after it.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, through the root gate
   * - ``rst_n``
     - in
     - 1
     - synchronous core reset, active low
   * - ``fab_req_valid``, ``fab_req_ready``
     - in, out
     - 1, 1
     - fabric request handshake
   * - ``fab_req_data``, ``fab_req_addr``, ``fab_req_write``, ``fab_req_id``
     - in
     - 256, 26, 1, 8
     - fabric request beat
   * - ``fab_rsp_valid``, ``fab_rsp_ready``
     - out, in
     - 1, 1
     - fabric response handshake
   * - ``fab_rsp_data``, ``fab_rsp_id``, ``fab_rsp_last``
     - out
     - 256, 8, 1
     - fabric response beat
   * - ``pc_req_valid``, ``pc_req_ready``
     - out, in
     - 1, 1
     - controller request handshake
   * - ``pc_req_data``, ``pc_req_addr``, ``pc_req_write``, ``pc_req_strb``, ``pc_req_last``
     - out
     - 128, 28, 1, 16, 1
     - controller request beat
   * - ``pc_rsp_valid``, ``pc_rsp_ready``
     - in, out
     - 1, 1
     - controller response handshake
   * - ``pc_rsp_data``, ``pc_rsp_last``
     - in
     - 128, 1
     - controller response beat
   * - ``cfg_compress``
     - in
     - 1
     - compression enable; 0 makes every request raw
   * - ``cfg_meta_base``
     - in
     - 9
     - metadata region base, line address bits ``[25:17]``
   * - ``cfg_flush``, ``sts_flush_done``
     - in, out
     - 1, 1
     - flush request held until done, done held until the request falls
   * - ``sts_read_line``, ``sts_write_line``, ``sts_raw_line``, ``sts_meta_miss``
     - out
     - 1 each
     - one-cycle event pulses for the counters
   * - ``busy``
     - out
     - 1
     - a request, command, response or flush is in flight in the partition, or its tag array is being cleared after reset; 1 in reset. It is a register, high from the second cycle after a request's first beat moves and from the third after ``cfg_flush`` first rises at the pin.
   * - ``clk_en``
     - in
     - 1
     - root gate enable
   * - ``bist_mode``
     - in
     - 1
     - BIST owns the macros; the request queue, encoder, decoder and staging are held in reset
   * - ``bist_start``, ``bist_done``, ``bist_fail``
     - in, out, out
     - 1, 1, 5
     - BIST run request (level), end, and fail bit of each macro by BIST index
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24, 24
     - scan chains

The partition's settings, ``rst_n`` and ``bist_mode`` pass a register at the partition's pins, and the functional units see ``rst_n`` and ``bist_mode`` two edges after the pins.
``clk_en`` must be high while ``rst_n`` is low or ``bist_mode`` is high.
In a cycle in which ``clk_en`` is low the partition's next edge is suppressed, so its link partners must keep every handshake idle in that cycle.
Settings that change while ``clk_en`` is low are taken at the first edge after it rises.

``bist_done`` rises once both March C- sequencers and their compare pipeline have finished, and stays high until ``bist_start`` or ``bist_mode`` falls.
``bist_fail`` bits are sticky from the start of a run until the next run starts or ``rst_n`` is asserted.

Top ports
---------

Each link port of the top is the partition's port packed by channel, so channel ``c`` owns bits ``[c*W +: W]`` of a ``W``-bit field.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock, asynchronous core reset
   * - ``hclk``, ``hresetn``
     - in
     - 1, 1
     - AHB-Lite clock and reset
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - in, in, in, in, out
     - 1 each
     - IEEE 1149.1 TAP
   * - ``test_clk``, ``test_mode``, ``scan_en``
     - in
     - 1 each
     - test clock and controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 218, 218
     - chains 0 to 191 are the partitions' (channel ``c`` owns ``[24*c +: 24]``), chains 192 to 217 the top's
   * - ``fab_req_*``, ``fab_rsp_*``, ``pc_req_*``, ``pc_rsp_*``
     - as the partition
     - 8 times the partition's
     - links packed by channel
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``, ``hprot``, ``hwdata``, ``hready``
     - in
     - 1, 32, 2, 1, 3, 3, 4, 32, 1
     - AHB-Lite subordinate inputs
   * - ``hreadyout``, ``hrdata``, ``hresp``
     - out
     - 1, 32, 1
     - AHB-Lite subordinate outputs

Between each top link port and its partition stands a two-entry register slice with registered valid and ready, so a beat takes one cycle longer through the top than through the partition alone, and a slice can hold two beats that its partition has not yet taken.

Idle clock gating
-----------------

Each channel has its own clock, which the idle controller closes when the channel is idle and ``IDLE[0]`` is 1.
A root gate at the partition's clock pin and one gate for each strip's pair of slices suppress the same edges.
The closing decision is taken beside the partition's south edge, and the fabric slices take their block, hold and reset from registers beside them in the north strip, so every signal between the two strips runs from a register to a register.
A channel is idle in a cycle when none of these holds:

* ``fab_req_valid`` or ``pc_rsp_valid`` of the channel is high at the top port;
* one of the channel's four slices holds a beat;
* the partition offers a beat on ``fab_rsp`` or ``pc_req``;
* the partition is busy, or a flush of the channel is pending;
* the channel is in reset or ``bist_mode`` is 1.

The idle controller sees these conditions two cycles late, in both strips alike.
When the channel has been idle for ``IDLE[15:8] + 1`` consecutive cycles, the idle controller takes the closing decision two cycles after the last of them, at the end of the cycle called ``d`` below.

.. list-table::
   :header-rows: 1

   * - cycle
     - closing sequence
   * - ``d``
     - The closing decision is taken at the end of the cycle.
   * - ``d+1``, ``d+2``
     - The channel's ports may still move beats. Such a beat is held in its slice and wakes the channel again.
   * - ``d+3``
     - ``fab_req_ready``, ``fab_rsp_valid``, ``pc_req_valid`` and ``pc_rsp_ready`` of the channel are low, and so is every handshake between the slices and the partition. The edge that ends this cycle is the first one suppressed at the partition and at all four slices.

From cycle ``d+3`` on, no port of the channel accepts a transfer until its clock runs again.

Any condition that ends idleness wakes the channel.
If ``fab_req_valid`` or ``pc_rsp_valid`` rises in cycle ``t`` at a closed channel, its clock runs again from the edge that ends cycle ``t+5``, ready is high in cycle ``t+6``, and the first beat moves at the end of cycle ``t+6``, six cycles after the valid.
A write of 1 to the channel's ``FLUSH`` bit also wakes it, with the same six cycles counted from the cycle in which the flush becomes pending.
A change of ``fab_rsp_ready`` or ``pc_req_ready`` wakes nothing, since a closed channel has nothing to send.

Every gate of a channel is open while the channel is in reset or ``bist_mode`` is 1, and ``scan_en`` opens them all.
The slices keep ready and valid low until the partition's functional units have left reset.

``STATUS[15:8]`` shows which channels' clocks run.
``IDLE[0]`` resets to 0, so no clock closes until software enables gating.
Clearing ``IDLE[0]`` wakes every closed channel.

Resets
------

Each of the three resets clears one domain, and any of them may be asserted alone, with the others, or in mid-traffic.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - reason
   * - ``rst_n``
     - 64 ``clk`` cycles and 4 ``hclk`` cycles, with both clocks running
     - The reset passes a two-stage synchronizer and a register pipeline that follows the register bus, so a partition's ``rst_n`` follows the port by 5 to 12 ``clk`` edges (channel 0 first, then 2, 4, 6, 7, 5, 3 and channel 1 last). The AHB-Lite side must see the core in reset, which takes about 2 ``hclk`` through its synchronizer, so that an access in flight ends with ERROR. 64 ``clk`` and 4 ``hclk`` cover both with margin.
   * - ``hresetn``
     - 2 ``hclk`` cycles
     - The AHB-Lite side resets on one ``hclk`` edge, and the register bus in ``clk`` must also see the reset through its synchronizer so that it acknowledges no access that the reset cut.
   * - ``trst_n``
     - 1 ns, with ``tck`` running or stopped
     - The TAP state, IR, ``BIST_CTRL`` and ``tdo`` flops are reset asynchronously, and 1 ns covers their minimum reset pulse width in the kit's Liberty (under 0.33 ns at the slow corner).

``rst_n`` alone resets every partition (its functional units and BIST engine), every link slice, the settings, ``FLUSH``, ``STATUS`` and the counters, and the idle controller's decisions.
Beats held in the slices are dropped, posted writes that have not left for the controller are lost, reads in flight are not answered, and dirty way words in the metadata caches are lost.
Every channel's clock is held open while its reset lasts.
The AHB-Lite side is not reset: an access in flight when the core reset is seen ends with ERROR, and so does every access while the core is in reset, including one to ``ID``.
The TAP and ``BIST_CTRL`` keep their state, so when ``BIST_CTRL`` holds 11 the engines start a new run as their reset ends.

``hresetn`` alone resets the AHB-Lite side, which then drives ``hreadyout`` high and ``hresp`` OKAY with no access pending.
Settings, counters, traffic and BIST go on unchanged.

``trst_n`` alone puts the TAP in Test-Logic-Reset, loads ``IDCODE`` into the IR and clears ``BIST_CTRL``.
If BIST was running it stops, the functional units leave reset and clear their tag arrays, and ``BIST_STATUS`` reads 0 once the done bits have fallen.
The core and the AHB-Lite side go on unchanged.
In the scan modes ``test_mode`` holds ``trst_n`` inactive.

After each reset ends the interface behaves as follows:

* After ``rst_n``, a channel's ``fab_req_ready`` and ``pc_rsp_ready`` at the top rise in the first cycle after its partition's reset ends. The slice takes up to two beats, and the partition takes them once it has cleared its tag array, 256 cycles after its functional units leave reset. The partition reports itself busy while it clears, so idle gating cannot stop the clear.
* After ``rst_n``, AHB-Lite accesses end with ERROR until the AHB-Lite side sees the core out of reset, about 2 ``hclk`` cycles after the core reset ends.
* After ``hresetn``, an access may start in the first cycle. The AHB-Lite side takes ``hresetn`` directly, so that access is taken, and its request to ``clk`` is raised no earlier than the third ``hclk`` cycle after the reset, which adds wait states.
* After ``trst_n``, the TAP leaves Test-Logic-Reset on the first rising edge of ``tck`` with ``tms`` low.

AHB-Lite registers
------------------

Registers are 32 bits wide at word addresses, and ``haddr[11:0]`` selects them, with higher bits ignored.
A transfer is taken when ``hsel``, ``hready`` and a NONSEQ or SEQ ``htrans`` are seen together, and ``hburst`` and ``hprot`` are ignored.
Only word transfers are supported, and other sizes end with ERROR.
Settings, status and counters live in the ``clk`` domain and are reset by ``rst_n``.
An access to them holds ``hreadyout`` low while a handshake crosses to ``clk`` and back, so it has a variable number of wait states, while a read of ``ID`` has none.
An access while the core is in reset ends with ERROR and changes nothing.
``hresetn`` resets only the AHB-Lite side.
Every ERROR response takes the usual two cycles, ``hreadyout`` low and then high with ``hresp`` high in both.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4d434531
     - identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - ``[7:0]`` compression enable of each channel
   * - 0x008
     - ``IDLE``
     - RW
     - 0x00001000
     - ``[0]`` idle clock gating enable, ``[15:8]`` idle cycles before gating
   * - 0x00c
     - ``FLUSH``
     - RW
     - 0
     - write 1 to bit ``c`` to flush channel ``c``; the bit reads 1 until the partition's flush is done and every write-back of it has left the block on ``pc_req``
   * - 0x010
     - ``STATUS``
     - RO
     - 0x0000ff00
     - ``[7:0]`` channel busy, ``[15:8]`` channel clock running
   * - 0x040 + 4c
     - ``META_BASE[c]``
     - RW
     - 0
     - ``[8:0]`` region base of channel ``c``; a write while the channel's compression is enabled ends with ERROR
   * - 0x100 + 16c
     - ``READS[c]``
     - RO
     - 0
     - lines read, wrapping
   * - 0x104 + 16c
     - ``WRITES[c]``
     - RO
     - 0
     - lines written, wrapping
   * - 0x108 + 16c
     - ``RAW[c]``
     - RO
     - 0
     - lines written raw, wrapping
   * - 0x10c + 16c
     - ``MISSES[c]``
     - RO
     - 0
     - metadata misses, wrapping

Bits outside the listed fields read 0, and writes to them are ignored.
The busy bits of ``STATUS`` are live, so ``STATUS`` reads 0x0000ffff while the partitions clear their tag arrays after ``rst_n``.
An unmapped address ends with ERROR.
A write to a read-only register is ignored with OKAY.

A flush of a channel closes its ``fab_req`` port at the next request boundary, completes every request accepted before, writes back every dirty way word to the region and empties the cache, and then reopens the port.
A write of 1 to a ``FLUSH`` bit while that channel's flush runs requests one more flush after it.
``RAW`` counts writes stored raw, which includes every bypassed write.
``MISSES`` counts the metadata fills that requests cause, and not the fills of the next-group prefetch.
A counter reaches its final value a few cycles after the event, so a test reads the counters once ``STATUS`` shows the channel idle.

Metadata region
---------------

The region of channel ``c`` holds the burst codes of all of its lines, as the specification's Addresses section lays out.
``META_BASE[c]`` names line address bits ``[25:17]``, so the region is 131,072 lines (16 MiB) aligned to its own size, and a line lies in it when its bits ``[25:17]`` equal the base.
Requests inside the region, and every request while the channel's compression is disabled, bypass the lookup, the encoder and the decoder and move as raw four-burst lines.
While compression is disabled a read returns a line's four stored bursts unchanged, which for a line stored compressed is not its data.

Software prepares a region while the channel's compression is disabled and its cache is empty, which is the state after ``rst_n`` and after a flush:

#. Write ``META_BASE[c]``.
#. Write every region line that holds codes of lines in use through the fabric, with raw codes (all bits 1) for lines not yet written compressed.
#. Make sure that every region write has reached the channel, for example by reading back the last region line written, and wait until ``STATUS[c]`` shows the channel not busy.
#. Set ``CTRL[c]``.

The third step keeps the first lookups from filling way words that a region write has yet to change.

The base may change only while the channel's compression is disabled, which the register enforces, and only after a flush has emptied the cache.
Dirty way words are written back to the region at the base in force when they leave, so a base changed with dirty words in the cache sends them into the new region.

TAP and BIST registers
----------------------

The TAP follows the IEEE 1149.1 state machine and serves the memory test alone.
It has no boundary-scan register, so the codes that the standard reserves for EXTEST and SAMPLE/PRELOAD select ``BYPASS``, like every code that is not assigned.
``tms`` and ``tdi`` are sampled on the rising edge of ``tck``, and ``tdo`` changes on the falling edge, so a tester reads it on the next rising edge.
``tdo`` is driven low outside Shift-IR and Shift-DR and is never left floating.
Its register is reset by ``trst_n``, so ``tdo`` is low after ``trst_n`` with ``tck`` running or stopped.
The TAP is reset asynchronously by ``trst_n`` and, with ``tck`` running, by five rising edges with ``tms`` high.
Both resets put it in Test-Logic-Reset, select ``IDCODE`` and clear ``BIST_CTRL``.

Instructions
~~~~~~~~~~~~

The instruction register is 4 bits long.
Capture-IR loads ``0101``, so the first four bits out of Shift-IR are 1, 0, 1 and 0.
The new instruction takes effect in Update-IR.

.. list-table::
   :header-rows: 1

   * - ``IR[3:0]``
     - instruction
     - data register
     - length
   * - ``0001``
     - ``IDCODE``, selected in Test-Logic-Reset
     - ``IDCODE``
     - 32
   * - ``0010``
     - ``BIST_CTRL``
     - ``BIST_CTRL``
     - 2
   * - ``0011``
     - ``BIST_STATUS``
     - ``BIST_STATUS``
     - 48
   * - ``0000`` and ``0100`` to ``1111``
     - ``BYPASS``
     - ``BYPASS``
     - 1

Data registers
~~~~~~~~~~~~~~

Every register, the instruction register included, shifts least significant bit first.
``tdi`` enters at the top bit of the selected length and bit 0 leaves on ``tdo`` first, so in a scan of ``n`` bits the ``i``-th bit out (from 0) is bit ``i`` of the captured value and the ``i``-th bit in becomes bit ``i`` of the new one.
A scan of more bits than the register holds passes the extra bits through from ``tdi`` to ``tdo``, delayed by the register's length.

.. list-table::
   :header-rows: 1

   * - register
     - length
     - Capture-DR loads
     - Update-DR
   * - ``BYPASS``
     - 1
     - 0
     - nothing
   * - ``IDCODE``
     - 32
     - 0x14d43001
     - nothing
   * - ``BIST_CTRL``
     - 2
     - its own value
     - loads the two bits shifted in
   * - ``BIST_STATUS``
     - 48
     - the done and fail bits at that ``tck`` edge
     - nothing

.. list-table:: ``IDCODE`` (0x14d43001)
   :header-rows: 1

   * - bits
     - field
     - value
   * - ``[31:28]``
     - version
     - 0x1
   * - ``[27:12]``
     - part number
     - 0x4d43
   * - ``[11:1]``
     - manufacturer identity
     - 0x000
   * - ``[0]``
     - fixed by IEEE 1149.1
     - 1

.. list-table:: ``BIST_CTRL``
   :header-rows: 1

   * - bit
     - name
     - reset
     - meaning
   * - ``[0]``
     - ``bist_mode``
     - 0
     - The engines own the macros, the request queue, encoder, decoder and staging of every partition are held in reset, and every root and slice clock gate is open.
   * - ``[1]``
     - start
     - 0
     - A run of March C- starts in every partition when this bit and ``bist_mode`` are both seen 1 after either was 0. Clearing either bit stops a run that has not ended and clears the done bits.

``BIST_CTRL`` reaches each partition through a two-stage synchronizer into ``clk`` and the register pipeline that carries ``rst_n`` along the channels, channel 0 first and channel 1 last, so every partition sees a change well within one ``tck`` period at 50 MHz.

.. list-table:: ``BIST_STATUS``
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - ``[c]``, ``c`` = 0 to 7
     - done of channel ``c``
     - Channel ``c`` has finished both sequencers and its compare pipeline. It falls when start or ``bist_mode`` is cleared.
   * - ``[8 + 5c + m]``
     - fail of macro ``m`` of channel ``c``
     - A read of that macro returned a word that differed from the expected one in at least one bit. It reads 0 while done of channel ``c`` is 0.

The fail bits are sticky from the start of a run until the next run starts or ``rst_n`` is asserted.
Every done and fail bit crosses into ``tck`` through a two-stage synchronizer of its own.
The result register takes a channel's six bits only at an edge where two successive synchronized samples of them agree, so a done bit shows in ``BIST_STATUS`` from the fourth ``tck`` edge after it rises, and falls by the fifth edge after ``rst_n`` clears it in the partition.
Because ``rst_n`` clears a partition's done and fail bits at one ``clk`` edge, a ``tck`` edge that falls on it can take a mix of old and new bits, but never at two successive edges, so ``BIST_STATUS`` never shows a done bit with fail bits other than those of the run that set it.

.. list-table:: Macro of each fail bit (``u_channelc`` is the partition of channel ``c``, and the bit is ``8 + 5c + m``)
   :header-rows: 1

   * - ``m``
     - instance in ``u_channelc``
     - memory
     - macro
     - bits for channels 0 to 7
   * - 0
     - ``u_meta_way0.u_macro``
     - metadata way 0
     - ``fakeram_256x64``
     - 8, 13, 18, 23, 28, 33, 38, 43
   * - 1
     - ``u_meta_way1.u_macro``
     - metadata way 1
     - ``fakeram_256x64``
     - 9, 14, 19, 24, 29, 34, 39, 44
   * - 2
     - ``u_tag.u_macro``
     - tag array
     - ``fakeram_256x64``
     - 10, 15, 20, 25, 30, 35, 40, 45
   * - 3
     - ``u_write_staging.u_macro``
     - write staging
     - ``fakeram7_64x256``
     - 11, 16, 21, 26, 31, 36, 41, 46
   * - 4
     - ``u_read_staging.u_macro``
     - read staging
     - ``fakeram7_64x256``
     - 12, 17, 22, 27, 32, 37, 42, 47

March C-
~~~~~~~~

Each partition's engine runs two sequencers at once, one over the three 256x64 macros and one over the two 64x256 macros, with every macro of a sequencer taking the same operations.
Both run the six elements of March C-, one operation a cycle with no gap between elements, on whole words of all zeros or all ones:

.. code-block:: text

  up(w0)  up(r0, w1)  up(r1, w0)  down(r0, w1)  down(r1, w0)  up(r0)

A sequencer of ``N`` words takes ``10N`` cycles, 2,560 for the 256x64 macros and 640 for the 64x256 macros, so a run lasts 2,560 ``clk`` cycles (1.83 us at 1.4 GHz, about 92 ``tck`` cycles at 50 MHz) and a few cycles more for the compare pipeline.
The data of each read is reduced in 16-bit groups three cycles after its request and compared in the next cycle, and any bit that differs from the expected value sets the macro's fail bit.

Running the test
~~~~~~~~~~~~~~~~

Software stops traffic and flushes every channel first (``FLUSH`` = 0xff, then read it until it is 0), because the run overwrites every word of the metadata caches and staging buffers.
After ``rst_n`` the caches are empty and no flush is needed.
``clk`` runs at 1.4 GHz with ``rst_n`` released, and the idle setting may stay as it is, since ``bist_mode`` opens every clock gate.

The tester then moves the TAP as the table shows, starting in Run-Test/Idle (after a reset, five ``tck`` cycles with ``tms`` high and one with ``tms`` low).
``tms`` and ``tdi`` are listed in the order in which they are applied, one value a ``tck`` cycle, with x where ``tdi`` is not read.
An IR scan takes 10 cycles and a DR scan of ``n`` bits ``n + 5``.

.. list-table::
   :header-rows: 1

   * - step
     - ``tms``
     - ``tdi``
     - result
   * - select ``BIST_CTRL``
     - 1 1 0 0 0 0 0 1 1 0
     - x x x x 0 1 0 0 x x
     - IR = ``0010``
   * - write ``BIST_CTRL`` = 01
     - 1 0 0 0 1 1 0
     - x x x 1 0 x x
     - ``bist_mode`` = 1, the functional units enter reset
   * - write ``BIST_CTRL`` = 11
     - 1 0 0 0 1 1 0
     - x x x 1 1 x x
     - the engines start
   * - select ``BIST_STATUS``
     - 1 1 0 0 0 0 0 1 1 0
     - x x x x 1 1 0 0 x x
     - IR = ``0011``
   * - read ``BIST_STATUS``, repeated until bits ``[7:0]`` are all 1
     - 1 0 0, then 0 47 times and 1, then 1 0
     - any
     - ``tdo`` gives bits 0 to 47 in the 48 cycles of Shift-DR
   * - select ``BIST_CTRL`` and write 00
     - as above
     - as above, with 0 0 shifted into ``BIST_CTRL``
     - the functional units leave reset and clear their tag arrays

The eight partitions start within a few ``clk`` cycles of each other, so their done bits rise together.
With ``tck`` at 50 MHz and the scans back to back as above, a status scan takes 53 ``tck`` cycles and the third one after the start is the first to find every done bit set.
The fail bits must be read before ``BIST_CTRL`` is cleared, since clearing it drops the done bits and with them the fail bits in ``BIST_STATUS``.
The bench writes 01 and then 11, as above; a single write of 11 would start the engines in the cycle in which the functional units enter reset, which no test exercises.
When ``BIST_CTRL`` returns to 00 every partition reports itself busy for 256 cycles while it clears its tag array, and takes requests after that.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one address or resource, or says that their order is free.
How the request queue keeps these outcomes is given in the specification's Request queue section.
Channels are independent, and requests of different channels never meet.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - a write, then a read of the same line
     - The read returns the write's data.
   * - a read, then a write of the same line
     - The read returns the data from before the write. A write accepted after a read never changes what the read returns.
   * - several writes and reads of one line
     - Each read returns the data of the last write to its line accepted before it, so of two writes the later one wins.
   * - requests to different lines of one group or one metadata set
     - Each request has the outcome that it would have alone, in acceptance order. Every write's burst code is kept, and reads return in request order. The order of their controller commands is free.
   * - a request to the metadata region while the cache holds dirty way words of that region line
     - The order between the request and the write-back is free, so a read may return stale codes and a write may be overwritten. Software must not do this, and flushes first.
   * - a flush while traffic runs
     - Requests accepted before the port closes complete, with their metadata, before the write-backs. Requests offered later wait until the flush is done. Reads in flight return normally.
   * - a change of ``CTRL`` while requests of the channel are in flight
     - Which of the requests near the change are compressed is free. Software changes ``CTRL`` only while the channel is idle.
   * - BIST started while traffic runs
     - The outcome is open: requests and responses in flight may be lost or delivered after BIST ends, and dirty way words are lost. Software must stop traffic and flush first.
   * - a flush requested while BIST runs
     - The flush runs after BIST ends.
   * - a write of ``META_BASE[c]`` while compression of channel ``c`` is enabled
     - ERROR, and the base is unchanged.
   * - a register write cut by ``hresetn`` while its handshake is in flight
     - The outcome is open, and the write may or may not take effect, as written. No other register changes. Software must read the register back.
   * - an AHB-Lite access while the core is in reset
     - ERROR, and nothing changes.
   * - an AHB-Lite access and a TAP access at once
     - Independent. The TAP reaches only ``BIST_CTRL`` and ``BIST_STATUS``, and AHB-Lite only the settings, status and counters. Settings written during BIST take effect when BIST ends.
