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

Request queue
-------------

The request queue takes fabric requests in order, keeps the metadata cache and issues every controller command.
Its lookup pipeline reads the tag array and both way macros for a request and writes them five cycles later, so requests to one set overlap in it.

Acceptance
~~~~~~~~~~

Fabric beats enter a two-entry buffer behind a registered ``fab_req_ready``.
A request is a bypass request when ``cfg_compress`` is 0 or its line lies in the metadata region, decided when its first beat leaves the buffer.
Every request takes a sequence number.
A read waits in a read queue of eight entries.
A write takes an entry of an eight-entry write queue with its first beat, and its beats go to the encoder, or for a bypass write straight into write staging.
A bypass write waits until the encoder holds no line, so that write staging stays in request order.
A write entry is sized when the encoder returns its burst count, and a bypass write is sized as raw at once.

.. list-table::
   :header-rows: 1

   * - ordering rule
     - how it is kept
   * - a read enters the pipeline only after every older write of its line
     - a wait mask in each read entry, set from the write queue when the read is accepted
   * - a write enters the pipeline only after every older read of its line
     - a wait mask in each write entry, set from the read queue when the write is accepted
   * - when both queue heads may enter, the older enters first
     - sequence numbers
   * - requests commit in pipeline order and commands leave in commit order
     - one decision a cycle in D, at most one command a decision

A read therefore never returns data of a write accepted after it, also when it waits for read staging or a fill while a younger write of its line is sized.

Lookup pipeline
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - issue
     - ``t``
     - choose the request; read the tag array and both ways at its set (a bypass request reads nothing)
   * - P
     - ``t+1``
     - read at the macro pins
   * - R
     - ``t+2``
     - read data into the capture registers
   * - C
     - ``t+3``
     - forward from the write history
   * - D
     - ``t+4``
     - fix up from the write register, compare tags, decide
   * - W
     - ``t+5``
     - write register at the wrapper inputs; the macros are written at the end of ``t+6``

Requests are issued in this priority: a flush step, a next-group prefetch, then the older of the read and write queue heads.
The macros are single-port, so nothing is issued in a cycle in which the write register holds a write, nor during the tag clear.

A lookup misses every write decided from its own issue cycle to the cycle before its D stage.
The write history holds the last four writes, each with its set, the tag word and the way word it wrote and which macros it wrote.
In C the newest history entry of the lookup's set replaces the captured word of each macro it wrote, and in D the write register, which holds the write decided one cycle earlier, does the same.
History entries are only cleared by reset, because the newest entry of a set always holds that set's newest words.

.. list-table::
   :header-rows: 1

   * - request and state in D
     - outcome
     - macro write
     - command
   * - read hit, way not waiting for a fill
     - commit when a command slot, a line slot and ``code + 1`` read staging words are free, else replay
     - tag word when the hit way is the LRU way, else none
     - read of ``code + 1`` bursts
   * - write hit, way not waiting for a fill
     - commit when a command slot is free, else replay
     - way word with the new code, tag word with dirty and LRU
     - write of ``code + 1`` bursts
   * - hit on a way waiting for its fill
     - replay (a prefetch commits)
     - none
     - none
   * - miss, LRU way valid and dirty
     - replay
     - tag word with that way invalid
     - write-back of its way word
   * - miss, LRU way clean or invalid, a fill slot free
     - replay (a prefetch commits)
     - tag word with the new tag, clean and valid, LRU to the other way
     - fill
   * - miss, both fill slots in use or the LRU way waiting for a fill
     - replay (a prefetch is dropped)
     - none
     - none
   * - bypass read or write
     - commit when resources are free, else replay
     - none
     - read or write of four bursts
   * - flush step
     - replay after writing back one dirty way, commit once none is left
     - tag word without that dirty bit, then zero
     - write-back

A replay clears the stages from issue to D and moves each queue's issue pointer back to its oldest uncommitted entry, so the request is issued again behind every older one that has committed.
A read is issued only when a line slot is free for it and for the reads already in the pipeline, so line slots rarely cause a replay.
A returned way word is written in a cycle in which D holds no request.
While one waits and every stage is full, nothing is issued for one cycle, so that such a cycle reaches D four cycles later.

Fills and prefetch
~~~~~~~~~~~~~~~~~~

Two fill slots hold the set and way of each outstanding fill in command order, and a returning way word belongs to the older slot.
A read miss, and the first read hit to a group that a prefetch has filled, request the way word of the next group (``g + 1``).
Two entries remember prefetched groups that no read has touched yet.
A prefetch is dropped when it hits, or when no fill slot or victim is free.
A write-back is a separate decision ahead of the fill, so the dirty victim's command always leaves first.

.. list-table::
   :header-rows: 1

   * - resource
     - size
     - held from
     - to
   * - command slot
     - 4
     - commit in D
     - the command's last beat queued for ``pc_req``
   * - read staging word
     - 64
     - commit in D
     - the decoder takes the line's last beat
   * - line slot
     - 32
     - commit in D
     - the line's last beat on ``fab_rsp``
   * - fill slot
     - 2
     - fill decided
     - way word written

Flush
~~~~~

While ``cfg_flush`` is high, ``fab_req_ready`` is low from the next request boundary on; a write whose first beat was taken is taken whole.
The flush waits until every accepted request has committed, every fill has returned and no prefetch waits, then steps through the 256 sets.
It writes back each dirty way word and writes the tag word to zero, waits until every command has left on ``pc_req``, and raises ``sts_flush_done``.
Done stays high, and the port stays closed, until ``cfg_flush`` falls; done falls one cycle later.
``busy`` is low while done is high.

Reset, BIST and events
~~~~~~~~~~~~~~~~~~~~~~

After ``rst_n`` rises, and when ``bist_mode`` falls, the tag array is written with zeros for 256 cycles and ``fab_req_ready`` rises in the cycle after.
Dirty way words are lost at a reset or BIST, so software flushes first where compressed lines must stay readable.
Because the fabric and the controller link logic are reset with ``rst_n``, no response from before a reset arrives after it, and the queue keeps no state across a reset.
Clearing ``cfg_compress`` makes later requests raw, and a line written compressed before then reads back wrong; software clears it only once such lines are no longer read.

.. list-table::
   :header-rows: 1

   * - output
     - pulses or is high
   * - ``sts_read_line``
     - a read, bypass reads included, commits in D
   * - ``sts_write_line``
     - a write commits in D
   * - ``sts_raw_line``
     - a write of four bursts commits (raw or bypass)
   * - ``sts_meta_miss``
     - a read or write miss requests a fill (prefetches are not counted)
   * - ``busy``
     - a request is buffered, queued or in the pipeline, a fill, prefetch, command or read is outstanding, a response is in staging or the decoder, or a flush runs

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models check the queue's protocol and its pipeline (``make model``, outside CI, Rumur with its C compiled at ``-O2 -mcx16``).
Both use one metadata set, so every request meets every other, with two ways and three groups, so the ways are always contended.

.. list-table::
   :header-rows: 1

   * - model
     - scope
     - size
     - states, rules fired, time
     - left out
   * - ``mce_rq_message``
     - fabric, request queue with cache, prefetch, flush, region set-up and region reads, controller in command order; an unexpected response is an error
     - five requests, one line a group, queue 2, command channel 3, response channel 3
     - 2,176,765 states, 5,261,488 rules, 33 s with the liveness proof
     - the pipeline (a lookup is atomic and takes requests in acceptance order), staging and the encoder
   * - ``mce_rq_pipeline``
     - the cycle-by-cycle pipeline of this section with its queues, masks, history, write register, fill slots, prefetch, read staging reservation and region reads, encoder sizing and controller timing chosen freely
     - three requests, lines 0 and 1 in group 0 and line 2 in group 1, queues 2, commands 3, read staging 4 words
     - 8,350,397 states, 83,914,618 rules, 222 s
     - four or more requests (four ran past five minutes), the set and depth of the history (with one set its newest entry always applies), flush, region writes and the staging rings beyond a word count

Both models check ownership (one way per group, a cached way word and a returning fill hold the last committed code of their group), data (a read returns the last write accepted before it, and its burst count is the stored one), order (responses in request order) and deadlock (in the message model by a liveness property that every state can drain; in the pipeline model, once the fabric stops and the controller, encoder and fabric cooperate, every request must drain within 120 cycles).
``make model-bug`` plants each fault below and expects a failure.

.. list-table::
   :header-rows: 1

   * - model, fault
     - found as
   * - message 1: a dirty victim is dropped
     - a fill returns a stale way word
   * - message 2: a fill is matched to the newer slot
     - a fill arrives for a way that does not wait
   * - message 3: a flush skips a dirty way
     - the region after a flush misses a code
   * - pipeline 1: no fix-up in D
     - a read uses the wrong burst count
   * - pipeline 2: no forwarding
     - a read uses the wrong burst count
   * - pipeline 3: writes win the issue and do not wait for older reads
     - a read returns a younger write's data
   * - pipeline 4: a read without staging space is skipped
     - responses leave request order

Decisions
~~~~~~~~~

These rules were fixed while the models were written or by what they found.

1. A flush starts only after every request accepted before it has committed (the message model found a flush that finished while an earlier region write still waited, so the region lacked it).
2. Lookups continue while a flush waits (the model found a deadlock when the flush also held them back).
3. The port stays closed until ``cfg_flush`` falls (the model found a lookup that refilled the cache while done was high).
4. A dirty victim is written back and invalidated by one decision and filled by the next, so a decision issues at most one command.
5. Oldest-first issue with in-order commit already keeps a read ahead of a younger write of its line; the write wait mask keeps it too where a read cannot enter (pipeline fault 3 shows the failure without both).
6. A prefetch may evict the group that a queued request needs, which costs a refill (the pipeline model found a drain of more than 40 cycles for a write, a read of the next group and a second write of the first line); the drain bound was set to 120 cycles.
7. A fill is written only in a cycle without a request in D, and a later lookup sees it through the history or the fix-up (the pipeline model writes it whenever D writes nothing, which covers this).
8. ``pc_rsp_ready`` falls while a returned way word waits for the write port.

Cases for the bench
~~~~~~~~~~~~~~~~~~~

1. With ``fab_rsp_ready`` low and read staging full, a read of X waits in the queue, then a write of X is accepted and sized; the read returns the old data.
2. A cold read miss on X, then a write of X while the fill is outstanding; the read returns the old data.
3. A write of line A followed in the next cycle by a read of another line of A's set; a later eviction writes A's code back.
4. Two writes of lines of one group back to back, then reads of both (same way word).
5. Two reads of different groups in one set in consecutive cycles, both cold; both fills go to different ways.
6. A raw read that reserves all 64 read staging words, then a read and a region read behind it; they return in order.
7. A write, a read of the next group and a second write of the first line, where the prefetch evicts the first line's group; all drain.
8. ``cfg_flush`` raised while a write is half received and requests are queued; the write completes, the flush covers every accepted request, and the region then holds every code.
9. ``cfg_flush`` held high after done; no request is accepted and the cache stays empty.
10. Two fills outstanding while line reads return between them; each way word lands in its own way.

Line staging
------------

Write staging is a ring of 64 words filled in line order by the encoder's stored words and by bypass beats, and a word is freed when the controller link reads it.
The link reads a write's words three cycles ahead of their beats and only when both beats fit into a ring of six request beats, counting the beats of the words already read.
Every beat of a command is queued before the first beat of the next one, so commands never interleave on ``pc_req``.
``pc_req_ready`` moves only the ring's read pointer, and ``pc_req`` is driven from the ring's registers through a six-way multiplexer.
Each read command becomes one beat a burst, a fill one beat, a write-back two beats with the way word at beat ``(g / 2) mod 2`` and half ``g mod 2``, and a line write two beats a word.

Responses enter a register at the ``pc_rsp`` port, and a queue of outstanding read commands says whether each is a line or a fill.
The kind of the next response is looked up one cycle ahead, so the choice between straight and staged beats at the decoder input starts at registers.
Read staging is a ring of 64 words reserved in commit order, and the two beats of each burst are packed into one word.
Reading staged words has the port first, and an arriving word then waits one cycle in a holding register.

Beat 0 of a line goes straight to the decoder when it is the next line the decoder expects, no staged word is waiting and ``in_ready`` is high.
The rest of that line follows straight on as it arrives.
Any other line is decoded from read staging: its words are read back in line order, lines that went straight to the decoder are skipped, and the capture register and two held words absorb the decoder's pauses.
When the reader has caught up with the arriving words and nothing is captured or being read, an arriving word is held as it is written instead of being read back, and its low beat is offered to the decoder in that cycle.
This saves the four cycles from a staging write to its capture where staged lines take over from straight ones, so the decoder's window is loaded as soon as it is free.
A line's staging words are released when the decoder takes its last beat, and ``fab_rsp_id`` is a register loaded with the id of the next line to leave.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - first ``pc_rsp`` beat to first ``fab_rsp`` beat, no contention, ``LANES = 4``
     - 9 cycles (1 input register, 2 to 8 in the decoder, 9 its output register)
   * - ``read_line_cycles`` in the partition's own check: 256 cold lines of one and two bursts, controller first beat 64 cycles after each command
     - 4.00 (the decoder's output takes 4 cycles a line)
   * - partition outputs
     - every output leaves a register, ``pc_req`` through the ring's multiplexer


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
     - 24, 24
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
     - 216, 216
     - chains 0 to 191 are the partitions' (channel ``c`` owns ``[24*c +: 24]``), chains 192 to 215 the top's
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
