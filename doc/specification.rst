Joinery-MCE specification
=========================

Joinery-MCE compresses 128-byte lines of sixteen IEEE 754 binary64 values between an accelerator fabric and one quarter of an HBM3 stack.
One block serves eight pseudo-channels.
It holds eight copies of the channel partition ``mce_channel`` (``u_channel0`` to ``u_channel7``) under the top ``mce_top``, which holds a register slice on every link and the shared control.
The kit is ASAP7 and the core clock ``clk`` runs at 1.4 GHz (714 ps), the pseudo-channel's 5.6 Gb/s pin rate at the controller's 1:4 ratio.

A partition compresses a line on write and restores it on read.
Compression saves link bandwidth, not capacity: every line keeps its four 32-byte bursts of controller memory, and a compressed line uses the first one, two or three of them.

Line format
-----------

Values and beats
~~~~~~~~~~~~~~~~

A line holds values ``v[0]`` to ``v[15]``.
Value ``i`` occupies bits ``[64*i+63 : 64*i]`` of the 1024-bit line, so fabric beat ``b`` (256 bits) carries values ``4*b`` to ``4*b+3``.
Each value splits into its sign ``s[i]`` (bit 63), exponent ``e[i]`` (bits 62 to 52) and mantissa ``m[i]`` (bits 51 to 0, thirteen nibbles).
The format is lossless for every bit pattern, NaNs and subnormals included.

Exponent coding
~~~~~~~~~~~~~~~

The base exponent is ``e[0]``.
The previous exponent of value 0 is the base, and of value ``i`` it is ``e[i-1]``.
The dictionary holds four 11-bit entries, chosen in value order: a value is a candidate when it is neither the same as its previous exponent nor within the delta range of the base, and the first four distinct exponents among the candidates fill entries 0 to 3.
Unused entries are 0.

Each value takes the first case that applies:

.. list-table::
   :header-rows: 1

   * - case
     - condition
     - prefix (first bit at the lowest position)
     - index
   * - same
     - ``e[i]`` equals the previous exponent
     - ``0``
     - none
   * - delta
     - ``e[i] - base`` lies in -8 to 7
     - ``1, 0``
     - 4 bits, two's complement of ``e[i] - base``
   * - dictionary
     - ``e[i]`` equals an entry
     - ``1, 1, 0``
     - 2 bits, the lowest matching entry
   * - literal
     - otherwise
     - ``1, 1, 1``
     - 11 bits, ``e[i]``

The prefix lengths are 1, 2, 3 and 3 bits, so the decoder learns every index length from the prefixes alone.

Mantissa coding
~~~~~~~~~~~~~~~

Each mantissa is XORed with the previous one, ``x[i] = m[i] ^ m[i-1]`` with ``m[-1] = 0``.
The kept length ``k[i]`` (0 to 13) is the number of nibbles of ``x[i]`` left after its leading zero nibbles are trimmed.
The decoder restores ``m[i] = x[0] ^ x[1] ^ ... ^ x[i]``.

Field order
~~~~~~~~~~~

Fields are packed from bit 0 upwards in the order below, each field and each element with its least significant bit first.
Bit 0 of the stored line is bit 0 of its first burst and of the first 128-bit controller beat.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - contents
   * - kept lengths
     - 64
     - ``k[0]`` to ``k[15]``, 4 bits each
   * - base
     - 11
     - ``e[0]``
   * - prefixes
     - 16 to 48
     - value 0 first
   * - signs
     - 16
     - ``s[0]`` to ``s[15]``
   * - dictionary
     - 44
     - entries 0 to 3, 11 bits each
   * - indices
     - 0 to 176
     - value 0 first, only for delta, dictionary and literal values
   * - mantissas
     - ``4 * sum(k)``
     - ``x[0]`` first, each value's ``k[i]`` low nibbles
   * - padding
     - to the burst boundary
     - zeros

The compressed size is ``135 + P + I + 4 * sum(k)`` bits, where ``P`` is the sum of the prefix lengths and ``I`` that of the index lengths.
The burst count is ``ceil(size / 256)``.
A line of more than 768 bits is stored raw, as its 1024 bits unchanged in four bursts, with burst count 4.
A line of exactly 768 bits is compressed in three bursts.

The kept lengths, base and prefixes take at most 123 bits, so the first controller beat carries every field that the decoder needs to compute all index and nibble offsets.
Value 0 always codes as same, because its previous exponent is the base, and the first four distinct candidates become dictionary hits.
The longest header the encoder makes is therefore 310 bits (value 0 same, four dictionary hits and eleven literals), and the mantissas of values 0 to 3 end at bit 517 at the latest, in beat 4.
The decoder accepts any header up to the format's 359 bits (sixteen literal codes), whose first group ends at bit 566, also in beat 4.

Burst codes
~~~~~~~~~~~

The metadata holds a 2-bit code for each line, the burst count minus 1.
Code 3 is a raw line.
A way word holds the codes of 32 consecutive lines (a group), line ``l`` of the group at bits ``[2*l+1 : 2*l]``.

Addresses
---------

A fabric request names a 26-bit line address.

.. list-table::
   :header-rows: 1

   * - bits
     - use
   * - ``[4:0]``
     - line within its group
   * - ``[12:5]``
     - metadata set
   * - ``[25:13]``
     - metadata tag
   * - ``[25:5]``
     - group number ``g``

Every line owns four bursts of controller memory at burst addresses ``4*line`` to ``4*line+3`` (28 bits).
Each burst is two 128-bit controller beats, the lower half of the burst first.

The metadata region holds the codes of all 2\ :sup:`26` lines, 2 bits each, which is 131,072 lines.
Its base is a setting that names address bits ``[25:17]``, so the region is aligned to its own size.
The way word of group ``g`` is the 8 bytes at byte ``8 * (g mod 16)`` of region line ``base + g / 16``, which is burst ``(g / 4) mod 4``, beat ``(g / 2) mod 2`` of that burst, and byte strobes ``0x00ff`` for even ``g`` and ``0xff00`` for odd ``g``.

Requests inside the region, and every request while the channel's compression is disabled, bypass the lookup, the encoder and the decoder and move as raw four-burst lines.

Link protocol
-------------

Every link uses valid and ready; a beat moves in a cycle in which both are high.
A source holds valid and its payload until the beat moves.

Fabric requests
~~~~~~~~~~~~~~~

A read is one beat with ``fab_req_write`` low; its data is ignored.
A write is four beats with ``fab_req_write`` high, beat ``b`` carrying values ``4*b`` to ``4*b+3``.
Address, write and id are the same on all four beats.
A request's first beat is the first beat accepted after reset or after the last beat of the previous request.
Writes are posted and get no response.

Fabric responses
~~~~~~~~~~~~~~~~

A read returns four beats carrying its id, with ``fab_rsp_last`` on the fourth.
Reads return in request order.
A read returns the data of the last write to its line that was accepted before it; a write accepted after it never changes what it returns.

Controller requests
~~~~~~~~~~~~~~~~~~~

A command is the beats up to and including the one with ``pc_req_last``.
A write of ``n`` bursts is ``2*n`` beats, two a burst, each carrying the burst address, data and byte strobes.
A read of ``n`` bursts is ``n`` beats, one a burst with its burst address; data and strobes are zero.
Line writes and reads use consecutive bursts from burst 0 of the line.
A metadata fill reads one burst, and a write-back writes one burst whose strobes select the way word's 8 bytes.

Controller responses
~~~~~~~~~~~~~~~~~~~~

The controller returns two beats for each burst read, in command order, with ``pc_rsp_last`` on the last beat of each read command.
It keeps commands to one burst address in order and returns the first beat of a read at most 64 cycles after the last beat of its command.

Resets of the neighbours
~~~~~~~~~~~~~~~~~~~~~~~~

The fabric and the controller link logic are reset with ``rst_n``.
Their reset cancels every transfer in flight, so that no beat of a request or response from before the reset crosses a link after it.

Partition
---------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - request queue and metadata cache
     - ``mce_request_queue``
     - accepts fabric requests, keeps each line's burst count, issues controller commands, orders responses
   * - encoder lanes
     - ``mce_encoder``, ``mce_encode_lane``
     - sizes and packs a written line
   * - decoder lanes
     - ``mce_decoder``, ``mce_decode_lane``
     - restores a read line
   * - line staging
     - ``mce_line_staging``
     - the two staging buffers and their beat packing
   * - BIST engine
     - ``mce_bist_engine``
     - March C- on the five macros
   * - root clock gate
     - ``mce_clock_gate``
     - the partition's clock at its ``clk`` pin

``LANES`` is a parameter of ``mce_channel`` with the default 4.
Its range is 2 to 4, and because a line holds sixteen values only 2 and 4 are legal.
A partition restores a line every ``16 / LANES`` cycles.

Encoder interface
~~~~~~~~~~~~~~~~~

``mce_encoder`` takes a written line as four 256-bit beats and returns its burst count before its stored words.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``in_valid``, ``in_ready``, ``in_data``
     - in, out, in
     - 1, 1, 256
     - the line's four beats in order
   * - ``size_valid``, ``size_ready``, ``size_bursts``
     - out, in, out
     - 1, 1, 3
     - the burst count (1 to 3, or 4 for raw), once a line, in line order
   * - ``out_valid``, ``out_ready``, ``out_data``, ``out_last``
     - out, in, out, out
     - 1, 1, 256, 1
     - the stored line's bursts, burst 0 first, ``out_last`` on the last

A line's size is offered no later than its first stored word.
The encoder takes a line every ``16 / LANES`` cycles while its outputs are ready.

Decoder interface
~~~~~~~~~~~~~~~~~

``mce_decoder`` takes a stored line as 128-bit controller beats and returns the restored line as four 256-bit beats.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``in_valid``, ``in_ready``, ``in_data``
     - in, out, in
     - 1, 1, 128
     - the stored line's beats in order, ``2 * bursts`` of them
   * - ``in_first``, ``in_bursts``
     - in, in
     - 1, 3
     - the first beat of a line, and its burst count, valid with it
   * - ``out_valid``, ``out_ready``, ``out_data``, ``out_last``
     - out, in, out, out
     - 1, 1, 256, 1
     - the restored line, values ``4*b`` to ``4*b+3`` in beat ``b``, ``out_last`` on beat 3

``in_ready`` falls only between lines, so a line whose first beat is taken is taken whole, at one beat a cycle if the source has one.
A raw line passes unchanged.

Memories
--------

.. list-table::
   :header-rows: 1

   * - role
     - macro
     - words x bits
     - wrapper
     - BIST index
   * - metadata way 0
     - ``fakeram_256x64``
     - 256 x 64
     - ``mce_sram_256x64``
     - 0
   * - metadata way 1
     - ``fakeram_256x64``
     - 256 x 64
     - ``mce_sram_256x64``
     - 1
   * - tag array
     - ``fakeram_256x64``
     - 256 x 64
     - ``mce_sram_256x64``
     - 2
   * - write staging
     - ``fakeram7_64x256``
     - 64 x 256
     - ``mce_sram_64x256``
     - 3
   * - read staging
     - ``fakeram7_64x256``
     - 64 x 256
     - ``mce_sram_64x256``
     - 4

Both macros are single-port with no write mask.
Their Liberty is typical only (0.7 V, 25 C), so timing derates them by 10% and every figure that rests on them is an estimate.
Read data is valid 218 ps after the clock, with 50 ps of setup and hold.

A wrapper holds the BIST multiplexer, an input register at the macro's pins with the multiplexer ahead of it, and a capture register for read data.
A read requested in cycle ``t`` is registered at the macro's pins in cycle ``t+1``, read at the end of that cycle, and held in the capture register from cycle ``t+3``.
The wrapper keeps the macro's chip enable low when no access is requested.

.. list-table::
   :header-rows: 1

   * - wrapper port
     - width
     - meaning
   * - ``req``, ``we``, ``addr``, ``wdata``
     - 1, 1, 8 or 6, 64 or 256
     - functional access
   * - ``rdata``
     - 64 or 256
     - capture register, valid three cycles after a read request
   * - ``bist_sel``
     - 1
     - the BIST engine owns the macro
   * - ``bist_req``, ``bist_we``, ``bist_addr``, ``bist_wdata``
     - as above
     - BIST access

Tag array word
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[12:0]``
     - way 0 tag
   * - ``[13]``
     - way 0 valid
   * - ``[14]``
     - way 0 dirty
   * - ``[27:15]``
     - way 1 tag
   * - ``[28]``
     - way 1 valid
   * - ``[29]``
     - way 1 dirty
   * - ``[30]``
     - LRU, the way to replace next
   * - ``[63:31]``
     - zero

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - used by
   * - ``clk``
     - 1.4 GHz
     - partitions, link slices, idle controller, BIST engines, settings
   * - ``hclk``
     - 500 MHz
     - AHB-Lite registers
   * - ``tck``
     - 50 MHz
     - TAP, BIST control and result registers
   * - ``test_clk``
     - 100 MHz
     - every root in the scan modes

The three functional clocks are asynchronous to each other.
Every root has its multiplexer in the clock and reset unit ``mce_clock_reset`` at the west end of the top, and every crossing lies in that unit, so a partition sees ``clk`` alone.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - core root
     - ``hclk`` and ``tck`` roots
   * - func
     - 0
     - 0
     - ``clk``
     - ``hclk``, ``tck``
   * - shift
     - 1
     - 1
     - ``test_clk`` at 100 MHz
     - ``test_clk``
   * - capture
     - 1
     - 0
     - ``clk`` at 1.4 GHz
     - ``test_clk``
   * - bist
     - 0
     - 0
     - ``clk``
     - ``hclk``, ``tck``, with ``bist_mode`` held at 1

The core root multiplexer selects ``test_clk`` only while ``test_mode`` and ``scan_en`` are both 1.
The tester stops both clocks while ``scan_en`` changes, so the multiplexer needs no glitch protection.

The kit's scan flops have no asynchronous reset, so registers use synchronous resets, with the exceptions below.

.. list-table::
   :header-rows: 1

   * - reset
     - kind at the port
     - clears
     - minimum length
   * - ``rst_n``
     - asynchronous, synchronized in ``clk``
     - the partitions, link slices, settings, counters, idle controller, BIST engines
     - 64 ``clk`` cycles and 4 ``hclk`` cycles
   * - ``hresetn``
     - synchronous to ``hclk``
     - the AHB-Lite side of the registers
     - 2 ``hclk`` cycles
   * - ``trst_n``
     - asynchronous
     - the TAP, its IR and ``BIST_CTRL``
     - 1 ns, with ``tck`` running or stopped

The synchronized core reset reaches each partition through a register pipeline and is the partition's synchronous ``rst_n``.
The AHB-Lite registers take ``hresetn`` directly, because AHB-Lite releases it on an ``hclk`` edge, and its synchronized copy serves the crossings alone.
The TAP state, the IR and ``BIST_CTRL`` use the kit's asynchronous set and reset flop (``DFFASRHQNx1``), reset by ``trst_n`` and kept on a scan chain by a multiplexer ahead of D.
In the scan modes ``test_mode`` holds ``trst_n`` inactive.

No port accepts a transfer while the logic behind it is in reset.
Each link slice holds its ready low while its partition's functional reset is active, which is the core reset pipeline or ``bist_mode``, and until the first cycle after it ends.
After reset, and after BIST ends, the request queue clears the tag array for 256 cycles with ``fab_req_ready`` low.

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
     - a request, command, response or flush is in flight in the partition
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
     - 10, 10
     - scan chains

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
     - 100, 100
     - chains 0 to 79 are the partitions' (channel ``c`` owns ``[10*c +: 10]``), chains 80 to 99 the top's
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

AHB-Lite registers
------------------

Registers are 32 bits wide at word addresses; ``haddr[11:0]`` selects them and higher bits are ignored.
Only word transfers are supported; other sizes end with ERROR.
Settings, status and counters live in the ``clk`` domain and are reset by ``rst_n``.
An access to them holds ``hreadyout`` low while a handshake crosses to ``clk`` and back.
An access while the core is in reset ends with ERROR and changes nothing.
``hresetn`` resets only the AHB-Lite side.
A write that ``hresetn`` cuts while its handshake is in flight may or may not take effect, and software must read the register back.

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
     - write 1 to bit ``c`` to flush channel ``c``; a bit reads 1 until that flush is done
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

An unmapped address ends with ERROR.
A write to a read-only register is ignored with OKAY.

TAP and BIST registers
----------------------

The TAP follows IEEE 1149.1 with a 4-bit IR, which captures ``0101`` and selects ``IDCODE`` in Test-Logic-Reset.

.. list-table::
   :header-rows: 1

   * - IR
     - register
     - bits
     - contents
   * - ``0001``
     - ``IDCODE``
     - 32
     - 0x14d43001
   * - ``0010``
     - ``BIST_CTRL``
     - 2
     - ``[0]`` ``bist_mode``, ``[1]`` start
   * - ``0011``
     - ``BIST_STATUS``
     - 48
     - ``[7:0]`` done of each channel, ``[47:8]`` fail of macro ``m`` of channel ``c`` at bit ``8 + 5*c + m``
   * - ``1111`` and every other code
     - ``BYPASS``
     - 1
     - 0

Data registers shift least significant bit first.
``BIST_CTRL`` is updated in Update-DR and cleared by ``trst_n`` and in Test-Logic-Reset, so a reset through TMS alone also returns the block to normal operation.
``BIST_STATUS`` is captured in Capture-DR.

BIST runs in this order: software stops traffic and flushes every channel, the tester writes ``BIST_CTRL = 01``, then ``11``, polls ``BIST_STATUS`` until every done bit is 1, reads the fail bits, and writes ``00``.
While ``bist_mode`` is 1 every root gate is open and the functional units of every partition are held in reset.
Each partition's engine runs March C- on its five macros at once, the three 256x64 macros on one sequencer (2,560 cycles) and the two 64x256 macros on another (640 cycles).
When ``bist_mode`` falls the functional units leave reset and clear the tag array again.
