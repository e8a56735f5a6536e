Joinery-MCE specification
=========================

Joinery-MCE compresses 128-byte lines of sixteen IEEE 754 binary64 values between an accelerator fabric and one quarter of an HBM3 stack.
One block serves eight pseudo-channels.
It holds eight copies of the channel partition ``mce_channel`` (``u_channel0`` to ``u_channel7``) under the top ``mce_top``, which holds a register slice on every link and the shared control.
The kit is ASAP7 and the core clock ``clk`` runs at 1.4 GHz (714 ps), the pseudo-channel's 5.6 Gb/s pin rate at the controller's 1:4 ratio.

A partition compresses a line on write and restores it on read.
Compression saves link bandwidth, not capacity: every line keeps its four 32-byte bursts of controller memory, and a compressed line uses the first one, two or three of them.

The link protocol, the ports of the partition and the top, and the AHB-Lite, TAP and BIST registers are specified in the interface document (*Joinery-MCE interface*), which uses the names given here.

The RTL is frozen at commit 74dfbde, after the sign-off runs of both levels (runs 012 and 013) called for no change to it.
An RTL change after the freeze needs a reason from a report, a review or a failing test, named in its commit message.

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
It decodes each value by its prefix alone, so a value may take any case whose condition holds for it (a literal always does), a dictionary index may name any matching entry, and the four entries may hold any values.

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

Partition
---------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
     - flops
   * - request queue and metadata cache
     - ``mce_request_queue``
     - accepts fabric requests, keeps each line's burst count, issues controller commands, orders responses
     - 2,645
   * - encoder lanes
     - ``mce_encoder``, ``mce_encode_lane``
     - sizes and packs a written line
     - 5,560
   * - decoder lanes
     - ``mce_decoder``, ``mce_decode_lane``
     - restores a read line
     - 4,224
   * - line staging
     - ``mce_line_staging``
     - the two staging buffers and their beat packing
     - 3,151
   * - memory wrappers
     - ``mce_sram_256x64``, ``mce_sram_64x256``
     - the BIST multiplexer, input register and capture register of each macro
     - 1,459
   * - BIST engine
     - ``mce_bist_engine``, ``mce_bist_march``
     - March C- on the five macros
     - 163
   * - pin registers and root clock gate
     - ``mce_channel``, ``mce_clock_gate``
     - settings, ``rst_n`` and ``bist_mode`` registered at the pins, and the partition's clock at its ``clk`` pin
     - 14

``LANES`` is a parameter of ``mce_channel`` with the default 4.
Its range is 2 to 4, and because a line holds sixteen values only 2 and 4 are legal.
A partition restores a line every ``16 / LANES`` cycles.

Synthesis of the complete RTL at ``LANES = 4`` gives a partition of 59,644 cells with 17,216 flops, against the estimate of about 33,000 cells and 7,500 flops made before the RTL was written.
The figures come from the synthesis runs recorded in ``runs/`` (Latest netlists, run 005), and the flops of each unit above are counted in the netlist of the clock tree run (run 006), which has the same 17,216 flops in 59,472 cells.
``LANES`` stays 4, because at ``LANES = 2`` a line leaves every 8 cycles, which misses the ``read_line_cycles`` goal of 4.0.
At 59,644 cells the partition is also within its sign-off limit of 66,000 cells.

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
     - replay (a prefetch too, which fills when it is issued again)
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
A prefetch is dropped when it hits, or when both fill slots are in use or its victim is not free, which is only while the victim waits for a fill.
A prefetch whose victim is dirty writes the victim back as a request does, and fills when it is issued again.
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

If ``cfg_flush`` is first high at the pin in cycle ``t``, ``fab_req_ready`` is low from cycle ``t+2`` on.
A write whose first beat moved before then is taken whole, and the port closes in the cycle after its last beat.
Every request whose first beat moved before the port closed belongs to the flush.
The flush waits until every accepted request has committed, every fill has returned and no prefetch waits, then steps through the 256 sets.
It writes back each dirty way word and writes the tag word to zero, waits until every command has left on ``pc_req``, and raises ``sts_flush_done``.
Done stays high, and the port stays closed, until ``cfg_flush`` falls.
If ``cfg_flush`` is first low at the pin in cycle ``t``, done is low from cycle ``t+2``.
``busy`` is low while done is high once the reads accepted before the flush have returned, since a response in staging or the decoder keeps it high.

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
     - a request is buffered, queued or in the pipeline, a fill, prefetch, command or read is outstanding, a response is in staging or the decoder, or a flush runs. It is a register, high from cycle ``t+2`` when a request's first beat moves in cycle ``t``, and from cycle ``t+3`` when ``cfg_flush`` is first high at the pin in cycle ``t``. A flush requested during BIST or the tag clear counts only from its start, which follows the clear, so ``busy`` can be low between the two. The top's idle controller counts a pending flush itself.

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

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - link slices
     - ``mce_link_slice``
     - a two-entry register slice with registered valid and ready on each of the 32 links
   * - AHB-Lite registers
     - ``mce_ahb_regs``, ``mce_channel_registers``
     - the AHB-Lite side in ``hclk``, and a register bus in ``clk`` with a station of settings, status and counters for each channel
   * - TAP and BIST controller
     - ``mce_tap``, ``mce_async_flop``, ``mce_bist_controller``
     - IEEE 1149.1 TAP with a 4-bit IR, ``BIST_CTRL`` and ``BIST_STATUS``
   * - idle controller
     - ``mce_idle_controller``, ``mce_clock_gate``
     - the idle decision, root gate enable and slice clock gates of each channel
   * - clock and reset unit
     - ``mce_clock_reset``, ``mce_clock_mux``, ``mce_sync``
     - the hclk and tck root multiplexers, reset synchronizers and pipelines, and every synchronizer between clocks; the core root multiplexer ``u_core_clock_mux`` stands in the top beside the ``clk`` pin

Synthesis of the top, with the partitions as black boxes, gives 46,870 cells and 15,982 flops (run 005), against the early estimate of about 28,000 cells and within the top's sign-off limit of 56,000.
The slices hold 13,872 of those flops.
Each channel's four slices keep two entries of their link's payload (291 bits on ``fab_req``, 265 on ``fab_rsp``, 174 on ``pc_req`` and 129 on ``pc_rsp``) and six handshake flops each: a two-bit count, a write and a read pointer, and the registered ready and valid.
Beats leave in arrival order, and the output shows the entry under the read pointer.
The control bits of both entries (``write`` on ``fab_req``, ``last`` on ``fab_rsp`` and ``pc_rsp``, and both on ``pc_req``) are control outputs and are reset with the handshake flops, while the rest of the payload has no reset.
The entry under the write pointer loads every cycle while the slice is not full, so the link's valid and ready reach only the handshake flops and never an enable.
An earlier slice with a main and a spare entry loaded its main entry on the outgoing ready, so each ready port reached 174 to 265 enables; with the port budgets counted from the mean clock arrival, those paths had no room for the hold delay that a 640 ps tree with 5% derates asks for (run 016).

The two slices behind top input ports, ``fab_req`` and ``pc_rsp``, are built with ``BARE_INPUT`` set, so that each of those ports reaches a slice register through a buffer alone.
Such a slice loads the port's valid and data into a register every cycle, with no enable or reset, and fills its two entries from that register one edge later.
Its handshake flops are kept twice, as they would stand after the last edge with a beat offered and with none, and the registered valid selects one copy, so ``in_ready`` leaves through a multiplexer of two registers and the ports see the same values in the same cycles as with the plain slice.
The output shows the port register or either entry under three registered one-hot selects.
``fab_req_valid`` and ``pc_rsp_valid`` also reach the idle controller's activity registers, and there through gates.
In sign-off's timing of run 022 each data port reached its entries through an AO32 enable multiplexer (48 ps at the slow corner) behind the hold buffers that the fast corner needs, and 606 of the top's 611 setup misses ended at link input registers, 589 of them payload entries.
The variant costs a register as wide as the link and 14 more handshake flops in each such slice, 305 flops on ``fab_req`` and 143 on ``pc_rsp``, which takes the top's 16,102 flops to 19,686, so the top needs at least 25 chains of its own to keep within 800 flops a chain.

The two slices ahead of top output ports, ``fab_rsp`` and ``pc_req``, are built with ``BARE_READY`` set, so that ``fab_rsp_ready`` and ``pc_req_ready`` each reach one register through a buffer alone.
In the plain slice these ports reached the count, the pointers and the registered valid and ready through about six gate levels, and in sign-off's timing of run 022 they missed setup by 8.2 and 3.3 ps and hold at the slow corner by 39.8 and 51.8 ps.
Such a slice registers the port's ready every cycle with no enable or reset.
Its handshake flops, read pointer included, are kept twice, as they would stand after the last edge with the output beat taken and with it left, and the registered ready selects one copy.
``out_valid``, ``in_ready`` and ``occupied`` therefore leave through a multiplexer of two registers, the entries load under the selected pointers as in the plain slice, and the ports see the same values in the same cycles.
The variant costs 7 flops a slice, 112 in all, which takes the top's synthesis to 19,798 flops, so the top has 26 chains of its own (see Scan).
The two variants can be combined, with four copies of the handshake selected by the registered valid and ready, but no slice of the top uses both.

Every channel's settings, status and counters live in its station of the register bus, in the ``clk`` domain.
A station raises its partition's ``cfg_flush`` for a written ``FLUSH`` bit and lowers it once the partition's ``sts_flush_done`` is high with the channel's ``pc_req`` slice empty, so every write-back of the flush has left the block on ``pc_req`` before the bit reads 0.
A ``FLUSH`` write during a flush is held, and the next flush is raised once done has fallen.
The bus is pipelined through the stations of channels 0, 2, 4, 6, 7, 5, 3 and 1 in that order, so it leaves the west column and returns to it.
The AHB-Lite side reaches the bus through a request and acknowledge handshake between ``hclk`` and ``clk``, which crosses in the clock and reset unit.
The core reset pipeline follows the same route, so a register access launched after the reset always runs behind the reset's end.
The idle controller keeps a north group of registers beside the fabric slices and a south group beside the partition's south edge for each channel.
Every wire between the two groups runs from a register to a register with no logic on either side, because it crosses the partition on M7 with no room for a buffer.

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
The ``hclk`` and ``tck`` roots have their multiplexers in the clock and reset unit ``mce_clock_reset`` at the west end of the top, and the core root's multiplexer ``u_core_clock_mux`` stands in the top beside the ``clk`` pin.
Every synchronizer between the clocks lies in the clock and reset unit.
No crossing lies in a partition, so a partition sees ``clk`` alone.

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

The core root multiplexer, beside the ``clk`` pin in the south strip, selects ``test_clk`` only while ``test_mode`` and ``scan_en`` are both 1.
The tester stops both clocks while ``scan_en`` changes, so the multiplexer needs no glitch protection.
The tester changes ``test_mode`` and ``scan_en`` only while ``clk`` and ``test_clk`` are stopped, and gives the next edge at any root no sooner than one ``test_clk`` period (10 ns) after the change.
The flow therefore gives paths from these inputs four core periods, and the scan benches assert the rule.
In shift the tester holds the link inputs still, as it holds ``scan_in`` still outside shift, so the shift constraints hold them by case analysis; every flop then takes its scan input and the link is not in use.
Because every scan flop takes its scan input in shift, the shift constraints make the scan flops' ``D`` pins false paths, and ``make check-scan-flops`` shows from the kit's Liberty that every scan flop ignores ``D`` while ``SE`` is 1.
The link outputs keep their budgets in every mode.

The kit's scan flops have no asynchronous reset, so registers use synchronous resets, with the exceptions below.

.. list-table::
   :header-rows: 1

   * - reset
     - kind at the port
     - clears
   * - ``rst_n``
     - asynchronous, synchronized in ``clk``
     - the partitions, link slices, settings, counters, idle controller, BIST engines
   * - ``hresetn``
     - synchronous to ``hclk``
     - the AHB-Lite side of the registers
   * - ``trst_n``
     - asynchronous
     - the TAP, its IR, ``BIST_CTRL`` and the ``tdo`` register

The minimum length of each reset, and what the ports do after it ends, are given in the interface document's Resets section.
The synchronized core reset reaches each partition through a register pipeline and is the partition's synchronous ``rst_n``.
The AHB-Lite registers take ``hresetn`` directly, because AHB-Lite releases it on an ``hclk`` edge, and its synchronized copy serves the crossings alone.
``hresetn`` clears the access request to ``clk`` but not the access's address, direction and data, because ``clk`` takes them at its third edge after the request rose, which can come after the reset.
They hold until the next access loads them, so a write cut by the reset lands as written or not at all.
The TAP state, the IR, ``BIST_CTRL`` and the ``tdo`` register use the kit's asynchronous set and reset flop (``DFFASRHQNx1``), reset by ``trst_n`` and kept on a scan chain by a multiplexer ahead of D.
In the scan modes ``test_mode`` holds ``trst_n`` inactive.

No port accepts a transfer while the logic behind it is in reset.
Each link slice holds its ready low while its partition's functional reset is active, which is the core reset pipeline or ``bist_mode``, and until the first cycle after it ends.

Floorplan
---------

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The partition is sized so that its cells, tap cells and five macros fill 56% of its core.
The macros take 5,219 um\ :sup:`2`, as three ``fakeram_256x64`` of 16.72 x 42.0 um and two ``fakeram7_64x256`` of 33.25 x 46.8 um.
The partition was first sized at 87 x 240 um from an estimate of 5,200 um\ :sup:`2` of cells.
The complete RTL synthesized to 9,590 um\ :sup:`2` of cells, which scan insertion took to about 11,400 um\ :sup:`2`, and placed there at 83.7% (run 002).
Cells, tap cells and macros then need about 16,700 um\ :sup:`2`, which at 56% is a core of about 29,800 um\ :sup:`2`.

The block's outline of about 3:1 sets the partition's shape.
For a partition die of width ``w`` and height ``h``, the top's margins, west column and channels add 130.3 um to the block's width, and its margins and strips add 32.3 um to the block's height.
A 3:1 outline therefore needs ``h = (8w + 33.4) / 3``.
The partition's core is its die less 2.16 um in width and 4.32 um in height, and a die of 105.8 x 293.3 um gives a core of 103.6 x 289.0 um (29,950 um\ :sup:`2`).
The floorplan snaps the core to pairs of sites (0.108 um) and to groups of eight rows (2.16 um), which gives the figures below.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - die
     - 105.73 x 291.60 um
     - floorplan
   * - core
     - 103.57 x 287.28 um (29,754 um\ :sup:`2`)
     - margins of 1.08 um east and west and 2.16 um north and south
   * - cells after placement
     - 11,563 um\ :sup:`2`, and 107 um\ :sup:`2` of tap cells
     - run 005
   * - placed utilization
     - 56.8%, (11,563 + 107 + 5,219) / 29,754
     - run 005
   * - utilization after the clock tree and hold repair
     - 58.1%
     - run 006
   * - SLVT share of cells
     - 12.4%
     - run 005

The three 256x64 macros stand in a column at the north-west corner, 126 um down from the core's top edge, mirrored (``MY``) so that their pins face east into the request queue.
The two 64x256 macros stand in a column at the south-east corner, 93.6 um up from the core's bottom edge, in ``R0`` so that their pins face west into line staging beside the controller pins.
A halo of 2.16 um surrounds every macro, and the rows under it are cut.

Fabric pins are on the partition's north edge and every other pin on its south edge, on M5 and at least two tracks apart.
The north edge takes the 560 fabric pins in about 1,100 places, so they fill half of it.
The 24 pairs of scan pins are spread along the south edge 4.41 um apart, so that each chain's strip of flops lies above its own pins.
``clk`` stands on the south edge at the die's centre line, with ``clk_en`` 0.48 um west of it, so that the clock tree's leg runs straight up from the root gate beside the pin to the core's centre.
Signals route on M2 to M6 and clock nets on M4 to M6.

Top floorplan
~~~~~~~~~~~~~

The top's outline is built from the partition's own size.
From west to east it holds a 2.16 um margin, a 30 um column for the control units and clock roots, a 12 um channel, the eight partitions with 12 um channels between them, and a 2.16 um margin.
From south to north it holds a 2.16 um margin, a 24 um strip for the controller slices, the register bus and the idle decisions, the partitions, a 12 um strip for the fabric slices, and a 2.16 um margin.

.. list-table::
   :header-rows: 1

   * - figure
     - derivation or run
     - value
   * - core width
     - 30 + 12 + 8 x 105.73 + 7 x 12, up to a pair of sites
     - 971.89 um
   * - core height
     - 24 + 291.60 + 12, up to a group of eight rows
     - 328.32 um
   * - die
     - the core and its margins
     - 976.21 x 332.64 um (2.93 to 1)
   * - placed utilization, partitions included
     - run 009
     - 80.2%
   * - SLVT share of the top's cells
     - run 009
     - 4.0%

Channel ``c``'s partition is placed in ``R0`` at one fixed step of 117.696 um, the partition's width and its channel rounded down to the 0.048 um grid, and 24 um above the core's bottom edge, so every channel is 11.96 um wide.
The partitions have a halo of 6 um east and west, which cuts the rows in the channels, so the channels take no cells and the rows of the strips run the whole width.
The channels stay within the 12 um limit for plain channels between partitions, and carry the vertical legs of the clock tree.
Fabric pins stand on the north edge above their own partition, controller pins on the south edge below it, ``clk`` on the south edge at the centre of the channel between partitions 3 and 4, and the AHB-Lite, TAP, test, ``hclk``, ``tck``, ``test_clk`` and reset pins on the west edge.
Signals route on M2 to M7, and over a partition the top has M7 alone.

The south strip's width is set by its wires.
Every east-west wire of the top runs on M2, M4 or M6 inside a strip, because M7 over the partitions runs north and south.
M4 and M6 give 1 / 0.048 + 1 / 0.064 = 36.5 tracks per um, of which the router uses 75%, so a 16 um strip has 437 tracks for them and a 24 um strip 657.
These wires cross the south strip at its west end:

.. list-table::
   :header-rows: 1

   * - wires
     - count
   * - partition scan chains, in and out
     - 384
   * - register bus, out and back
     - 79
   * - BIST done and fail bits
     - 48
   * - reset, ``bist_mode`` and ``bist_start`` pipelines
     - 3
   * - ``scan_en``, ``test_mode`` and the clock trunk
     - 3
   * - the top's own scan chains, in and out
     - up to 48
   * - total
     - 517 to 565

Settings and status already share the one pipelined register bus, rather than a bus for each channel, to keep this count down.
The strip was set at 16 um when a partition had ten chains and about 260 wires crossed it, 60% of its M4 and M6 tracks.
With 24 chains a partition the count exceeds the 437 tracks of a 16 um strip by 18 to 29%, and trial global routes overflowed by 3,197 tracks at 16 um and 314 to 401 at 24 um (run 008), so the strip is 24 um.
The first routed top still left 66 gcell edges over at global route, mostly where the hold buffers of its long register clock tree crowd the strip (run 011).
With no routing reserve on M2 and M3, where the via stacks under each M7 strap leave one to three M3 tracks a gcell, the global routes of run 013 and of run 033, which ``doc/images/mce_top_congestion.png`` shows, end with no overflow.

The north strip's width is set by its cells.
A channel's two fabric slices hold 1,120 flops, which as scan flops of about 0.36 um\ :sup:`2` take about 410 um\ :sup:`2`.
That is 29% of the 1,413 um\ :sup:`2` of strip above a partition and its channel, before the slices' multiplexers, clock gate and repeaters.
At a placement density of 0.8 the slices stay beside their own partition (13,866 of 13,872 slice cells in run 004), while at 0.6 about 9% of them spill out of the strip.
The west column's 30 um is planned, and its fill has not been measured.
Placement holds each channel's idle registers, register bus station and reset stage in the strip beside its partition, and the TAP and the BIST done register in the west column, so that the ``tck`` tree stays short.
Each channel's stages of the done and fail synchronizers and its fail result bits stay in the south strip beside their partition, because the partition's own clock-to-output arc of ``bist_fail`` and ``bist_done`` is about 520 ps at the slow corner and the crossing into ``tck`` is bounded by one core period, which a wire to the west column from the far partitions broke by up to 340 ps.
Both levels are routed to GDS (runs 012 and 013).

Power grid
----------

The block has one supply, ``VDD`` and ``VSS``, with no power switches.
Static drop must stay within 3% of a rail at 1.25 times the sustained full-rate workload, with 2.5 mW for each macro at one access a cycle.
Drop scales with current, so that is 2.4% at the workload, and because the drops of the two levels add, it is shared out as 1.9% in the top and 0.5% in a partition.
The top takes the larger share because its M8 and M9 carry only power and can be made wide at no cost in routing, while a partition's straps take signal tracks.

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - shape
     - metal over the pitch
   * - partition
     - M1, M2
     - rails of 0.018 um on every row edge, each net every 0.54 um
     - rails only
   * - partition
     - M5
     - straps of 0.12 um, a ``VDD`` and ``VSS`` pair every 5.4 um with 0.072 um between them, also across the macros to reach their M4 supply pins
     - 5.8%
   * - partition
     - M6
     - straps of 0.288 um, a pair every 5.4 um with 0.096 um between them, which are the partition's supply pins
     - 12.4%
   * - top
     - M1, M2
     - rails in the strips and the west column
     - rails only
   * - top
     - M7
     - straps of 0.544 um, a pair every 10.8 um with 0.072 um between them, over the whole block and joined to the partitions' M6 pins
     - 10.7%
   * - top
     - M8, M9
     - straps of 1.6 um, a pair every 5.4 um with 1.0 um between them, with the supply pins on M9
     - 78%, power only

The partition's straps stand every 5.4 um, which is 20 rows.
At that pitch a cell's current runs at most 2.7 um along its rails to a strap of its net, and the straps take 5.8% of M5 and 12.4% of M6, the partition's two upper signal layers.
The M7 straps stand at twice that pitch, because M7 is the top's only signal layer over a partition.
Each M7 pair still crosses all 54 M6 pairs of a partition, and nine or ten M7 pairs cross each partition.
M8 and M9 carry power alone, so their straps take 78% of the layer, and a 16 um bump spans three pairs.

Bumps stand on a 50 um pitch over the whole block, 16 um wide, with ``VDD`` and ``VSS`` alternating in both directions and ``VDD`` at (25, 25) um.
Each rail's nearest bumps are therefore 70.7 um apart.
The 976.21 x 332.64 um outline holds 140 bumps, counted from the die's south-west corner on the 50 um grid, and each bump feeds the M9 straps under its pad (``make power-sources``).

An early static drop run on the top's floorplan (``make ir-top``) checks the top's share before placement.
It loads an estimated 1.5 W/mm\ :sup:`2` over the whole die at 1.25 times the workload, 593 mW in all, and puts it on the partitions at 74.1 mW each, because the top's own cells are not placed at the floorplan.
The platform gives M8 and M9 no resistance, so the run sets 0.01 kOhm per um for them.
The worst drop is 5.48 mV on ``VDD`` and 5.45 mV on ``VSS``, 0.78% of 0.7 V (run 004).
At 1.25 times the workload the top's share is 2.4%, so the estimate leaves a margin of three to one.
The load is an estimate by area, not the workload's own power.
The partition's own drop has not been run, and neither has sign-off's static drop at either level, which needs the routed layout.

Clock tree
----------

Partition clock tree
~~~~~~~~~~~~~~~~~~~~

A partition's clock enters at its ``clk`` pin and passes the root gate ``u_root_gate``, which takes ``scan_en`` as its test enable.
The gate is an SLVT ``ICGx8DC`` fixed beside the pin, because the top launches its enable ``clk_en`` from a register on the leaf that drives the pin.
The pin stands on the south edge below the core's centre, so that the gate drives one straight leg up M5 to the top of the tree at the centre.
The clock tree stage (``make cts-channel``) builds the tree itself from SLVT cells, level by level:

.. list-table::
   :header-rows: 1

   * - level
     - cells (run 025)
     - load of each
   * - leg
     - the root gate and one ``BUFx12f`` halfway
     - 72 um of M5
   * - centre
     - 4 ``BUFx12f``
     - one branch to a quarter of the sinks
   * - second level
     - 16 ``BUFx12f``
     - one branch to a sixteenth of the sinks
   * - taps
     - 69 ``BUFx12f``
     - up to four leaves
   * - leaves
     - 265 ``BUFx12f``
     - up to 12 gates or free groups within 30 um
   * - gates and free groups
     - 1,891 ``ICGx4`` and 183 ``BUFx8``
     - up to 18 registers within 20 um

Each level splits its node's sinks into two columns of equal count and each column into two rows of equal count, so every branch carries the same load.
Every part gets a driver of its own at the node, so that each driver carries one branch of wire and the net into the node only the drivers' pins.
The leg and the branches of both levels are double-spaced at default width.
A buffer costs about 17 ps at the slow corner before any load, so the tree keeps to seven cells from the pin to a register and lightens each driver by giving it one branch, rather than adding levels.

Synthesis may use only the weakest clock gate cell, so it gives each inferred gate about six registers.
Left as placed, the 2,631 inferred gates would load the leaves with 2,631 clock pins of 2.2 fF, and a gate's registers could lie 100 um apart where placement had pulled the gate toward its enable logic.
The tree stage therefore regroups the registers of each enable (the gates' ``ENA`` and ``SE`` nets) by place into groups of at most 18 registers within 20 um, each behind an ``ICGx4`` at its centroid.
The groups reuse the existing gates and copy one where an enable needs more groups than it had gates.
Free registers get a ``BUFx8`` for each group of the same size, so that gated and free registers lie behind the same number of cells and arrive together.
The five macros' clock pins are held out of the tree, and each then gets a leaf buffer of its own beside the pin, fed from the net above a nearby register leaf, with the feed and size whose arrival is nearest the registers' mean.
After the tree the port budgets are read again, so that they follow it, and setup and hold are repaired in the functional mode with a hold margin of 10 ps, then hold in the shift mode.

The tree builder of the layout tool is not used.
It moved the root gate to the middle of the partition, buffered the pin's net to reach it, and then took eight levels that went down and back up the core (mean register arrival 261 ps at the slow corner at the tree stage).
With the gate held at the pin it took nine levels and 302 ps (run 025).
A trunk of 0.12 um wires, the next width in the kit's width table for M4 and M5, gave 197 ps routed, but sign-off's extraction reads such wires at default width, so it is not used (run 025).

The table gives the register clock arrivals of run 025, each register's arrival taken midway between its early and late arrival, measured from the ``clk`` port with the input driver of the constraints.

.. list-table::
   :header-rows: 1

   * - figure
     - tree stage, slow
     - tree stage, fast
     - routed, slow
     - routed, fast
   * - mean arrival
     - 232.8 ps
     - 168.4 ps
     - 223.0 ps
     - 161.4 ps
   * - earliest early and latest late arrival
     - 185.6 to 275.6 ps
     - 131.6 to 201.4 ps
     - 178.6 to 267.5 ps
     - 127.2 to 196.8 ps
   * - registers on port paths against the mean
     - -26.5 to +18.2 ps
     - -24.1 to +14.4 ps
     - -25.1 to +19.2 ps
     - -21.5 to +15.8 ps

At the tree stage the parasitics are estimated, and the routed figures come from extraction (``make clock-arrivals-channel``).
The worst clock-pin slew is 39.8 ps at the slow corner after the tree and 40.3 ps routed.
Sign-off's clocks check reads a mean arrival of 224.9 ps at the slow corner, 183.7 ps at the typical one and 164.1 ps at the fast one, with the port registers within 28.0 ps of the mean, and the top reads an insertion delay of 208.1 ps (slow) and 154.3 ps (fast) from the routed views, which have no input driver (run 025).
Port registers must lie within 35.7 ps (5% of the period) of the mean arrival at every corner, which sign-off's clocks check holds.
At the fast corner the long branches are timed mostly by their wire, which does not speed up with the cells, so the fast corner gains far less than the slow one.

Top clock tree
~~~~~~~~~~~~~~

The core clock enters at ``clk`` on the south edge, at the centre of the channel between partitions 3 and 4, about which the row of partitions is symmetric.
The clock tree stage moves the root multiplexer ``u_core_clock_mux`` and the port's buffer beside the pin, with SLVT masters (``AO22x2`` and ``BUFx12f``), and ``test_clk`` reaches the multiplexer from the west edge through a leg of repeaters along the south strip.
East-west wires at the top run only in the strips, because over a partition the top has M7 alone, so a tree from the block's centre would climb a channel and come back down.
The tree therefore starts in the south strip.
A binary tree of SLVT ``INVx11`` repeaters, 150 um apart, runs along the south strip to a leaf under each partition, which drives the partition's ``clk`` pin, the controller slices and the idle decisions, and from its first leaf the west column.
One leg climbs the channel beside the root to the north strip, where a matching binary tree serves the fabric slices.
The channels hold no rows, because the partitions' halos cut them, so the leg is one unbuffered wire driven by a ``BUFx24``.
Trunk nets keep the default width and spacing, because the router wrote wires of a wider rule tapered to the default (runs 013 and 026), and the arrival estimates then see the wires as they are routed.

Under each leaf three taps serve the channel: the partition's ``clk`` pin together with the enable register of its root gate, the south slices, and the north slices.
Synthesis infers no clock gates at the top, so every slice register sits behind its channel's idle gate alone.
The idle gates are ``ICGx4`` SLVT cells, and a tap whose loads are only such gates drives them directly.
Where a tap would drive both a gate and free registers, each side gets a driver of its own, because the tree builder does not balance a gated branch against free registers of the same tap.
The tree builder makes the local trees under the gates and taps, with clusters of up to 40 registers within 30 um, and hclk and tck have root buffers of their own.
Delay cells then balance the groups against the partition's insertion delay, which the flow reads from the routed partition's netlist and parasitics a corner at a time, so that each partition pin is driven early by that delay and partition and strip registers see the clock together.
A group's gap is taken as its mean over the slow and fast corners, because the leg's wire gains less at the slow corner than the repeaters do.
The hclk and tck roots meet the core tree only in shift, where all three run on ``test_clk``, and are balanced on the mean of both corners as well.

Port registers at both levels must lie within 35.7 ps (5% of the period) of the mean arrival, the window that sign-off's clocks check applies on this kit (run 022), and the tree stage holds them within 30 ps to leave room for routing.
Port budgets count from the mean arrival with a minimum of 0, and a referenced input delay earns no common-path credit.
The early and late arrivals at one register lie about 9.4% of the latency either side of its middle: 5% from the derates and about 4.5% from the Liberty's minimum and maximum pin capacitances.
A port path thus loses about 19% of the latency from its window at each corner, and the hold delay that the fast corner needs costs about 2.4 times as much at the slow corner (SLVT delay cells, see below).
With the root in the west column the top's registers arrived at 647.8 ps at the slow corner after the tree (run 016), and the link ports could not meet both (run 019).
The tree from the south strip is judged at the tree stage by the mean, earliest and latest register arrival at both corners and by the worst setup and hold of each port class, before it is routed (run 026).

Shift hold is repaired with the functional constraints loaded as a second scene, so that the delay cells on words that cross between ``clk``, ``hclk`` and ``tck`` keep to their functional bound of one core period.
After routing, hold is repaired in shift once more, where only the chains and the scan ports are timed.
After detailed routing a repair stage works on the extracted layout: input-port nets that reach over 150 um get a buffer halfway, slews and capacitances are repaired, hold is repaired only on ends whose setup slack at the slow corner can carry the delay cells, then setup, and the touched nets are routed again with the rest of the layout locked.
Every mode holds ``scan_en`` and ``test_mode`` by case analysis, which hides their nets from the slew repair, so the stage splits each net with more than 48 scan-enable loads into buffers of 24 and repairs slews once more with both free.
The stage runs twice, the second time on the first one's routed layout.

Routing moves the port registers against the mean, because the tree's routed wires differ from the estimates by a few percent and the south groups carry most of the delay cells.
The repair stage therefore measures each group's port registers on the extracted layout at both corners and moves any group whose registers lie more than 20 ps after or 30 ps before the mean, by taking delay buffers out of the chain ahead of the group's driver or adding them, and judges the groups again after each move, since the mean moves with them.
The window reaches further before the mean because a later group costs setup on its outputs, which have the least slack.

In capture the AHB-Lite and TAP registers run on ``test_clk``, whose registers form two clusters at the fast corner, the ``hclk`` tree at the AHB-Lite port and the ``tck`` tree in the west column, about 100 ps apart, so the register nearest the mean, from which their output budgets count, can fall in either.
The repair stage therefore adds delay cells at ``hrdata``, ``hreadyout``, ``hresp`` and ``tdo`` until their output hold is met in capture at the fast corner against a register of the ``tck`` tree, which the stage's two-corner session picks.
Their setup has a quarter of the 10 ns period in capture and half the ``hclk`` period in the functional mode, so these cells cost nothing that binds.

The hold repairs' delay cells are SLVT (see below), and they take the share of SLVT cells past the limit of 32%.
In the second round of the repair stage, every SLVT logic cell whose setup slack at the slow corner is 300 ps or more takes the LVT master of the same function once the layout is routed.
The masters share their footprint and pins, so no net is routed again, and the change only slows such a cell, which cannot cost hold.

Sign-off's extraction keeps fewer nodes on a long route than the flow's and reads the slew at its far end up to 1.6 times as high.
A net between the strips spans about 295 um with no row between its ends, so it cannot be buffered, and behind a ``BUFx12f`` one such net read 457 ps against the limit of 320 ps (run 029).
In its second round the repair stage therefore gives every signal net whose pins span 200 um or more double width and spacing, which halves its resistance, and routes it again, and a port buffer of the two weakest sizes whose net spans more than 75 um takes the ``BUFx4`` of the repair, since the port buffers are held against resizing.
The clock's unbuffered leg to the north strip shares its channel with such nets, and one routed beside it made the leg 17 ps slower at the fast corner, so in the same round the leg takes triple spacing from its neighbours and is routed again.
Once that round is routed, a driver whose loads see more than 200 ps on the flow's extraction takes the SLVT master of the same footprint, where its own hold slack is at least 25 ps, because a rerouted net can still come out longer than its span.
Done in the first round, the wide nets and port buffers gave the second round 9,636 changes against 412 and left the south slices of channels 4 to 7 up to 35.6 ps before the mean at the fast corner (run 030).

Hold delay at the two corners
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A link input port path at the top must meet hold at the fast corner and setup at the slow one, so every picosecond of delay added for hold is paid again at the slow corner.
``make hold-delay`` measures that price for the kit's delay cells, buffers and wires.
Each element sits alone between the QN pin of a ``DFFHQNx1_ASAP7_75t_R`` and the D pin of another, and the launch net carries 1.4 fF more, so that the element's input slew is about 20 ps at the fast corner and 45 ps at the slow one.
Its delay is the arrival at D less the arrival at its input, taken for the faster edge at FF with the early derate of 0.95 and for the slower edge at SS with the late derate of 1.05.
A wire is a ladder of 20 segments with the platform's resistance and capacitance for its layer (``setRC.tcl``) and a via stack from M1 at each end, and its delay is that of its chain less that of its driver alone.
The last column of each table also counts the change of the capture register's setup time at SS and hold time at FF with the slew at its D pin, against a D pin that ``BUFx2_ASAP7_75t_R`` drives alone.
The figures below come from that run on the Liberty in ``flow/platform.mk``.

.. list-table::
   :header-rows: 1

   * - cell
     - area (um\ :sup:`2`)
     - FF early (ps)
     - SS late (ps)
     - SS / FF
     - FF ps per um\ :sup:`2`
     - SS / FF with setup and hold times
   * - ``HB1xp67_ASAP7_75t_R``
     - 0.0583
     - 15.4
     - 41.4
     - 2.69
     - 265
     - 2.54
   * - ``HB1xp67_ASAP7_75t_L``
     - 0.0583
     - 12.5
     - 31.7
     - 2.54
     - 214
     - 2.35
   * - ``HB1xp67_ASAP7_75t_SL``
     - 0.0583
     - 10.7
     - 25.9
     - 2.42
     - 183
     - 2.21
   * - ``HB2xp67_ASAP7_75t_R``
     - 0.0729
     - 22.7
     - 63.5
     - 2.80
     - 311
     - 2.58
   * - ``HB2xp67_ASAP7_75t_L``
     - 0.0729
     - 18.9
     - 48.8
     - 2.58
     - 259
     - 2.37
   * - ``HB2xp67_ASAP7_75t_SL``
     - 0.0729
     - 16.5
     - 39.9
     - 2.42
     - 226
     - 2.21
   * - ``HB3xp67_ASAP7_75t_R``
     - 0.0875
     - 30.0
     - 86.9
     - 2.90
     - 343
     - 2.73
   * - ``HB3xp67_ASAP7_75t_L``
     - 0.0875
     - 25.1
     - 65.9
     - 2.63
     - 287
     - 2.45
   * - ``HB3xp67_ASAP7_75t_SL``
     - 0.0875
     - 22.3
     - 53.5
     - 2.41
     - 254
     - 2.23
   * - ``HB4xp67_ASAP7_75t_R``
     - 0.1021
     - 37.8
     - 112.3
     - 2.98
     - 370
     - 2.85
   * - ``HB4xp67_ASAP7_75t_L``
     - 0.1021
     - 31.7
     - 84.2
     - 2.66
     - 310
     - 2.52
   * - ``HB4xp67_ASAP7_75t_SL``
     - 0.1021
     - 28.2
     - 68.1
     - 2.42
     - 276
     - 2.28
   * - ``BUFx2_ASAP7_75t_R``
     - 0.0729
     - 14.9
     - 40.3
     - 2.71
     - 204
     - 2.71
   * - ``BUFx2_ASAP7_75t_L``
     - 0.0729
     - 12.1
     - 30.9
     - 2.56
     - 166
     - 2.58
   * - ``BUFx2_ASAP7_75t_SL``
     - 0.0729
     - 10.4
     - 25.4
     - 2.43
     - 143
     - 2.45
   * - ``BUFx3_ASAP7_75t_R``
     - 0.0875
     - 14.1
     - 38.2
     - 2.71
     - 161
     - 2.74
   * - ``BUFx3_ASAP7_75t_L``
     - 0.0875
     - 11.4
     - 29.3
     - 2.56
     - 131
     - 2.64
   * - ``BUFx3_ASAP7_75t_SL``
     - 0.0875
     - 10.0
     - 24.1
     - 2.42
     - 114
     - 2.48

.. list-table::
   :header-rows: 1

   * - wire
     - behind BUFx2 R: FF / SS (ps)
     - SS / FF
     - behind BUFx2 SL: FF / SS (ps)
     - SS / FF
     - with the SL driver, SS / FF
     - with the SL driver and setup and hold times, SS / FF
   * - M2 20 um
     - 6.4 / 15.4
     - 2.40
     - 5.4 / 10.8
     - 2.01
     - 2.21
     - 2.10
   * - M2 50 um
     - 17.3 / 39.8
     - 2.31
     - 15.2 / 28.9
     - 1.90
     - 1.93
     - 2.09
   * - M2 100 um
     - 45.2 / 86.5
     - 1.92
     - 42.0 / 66.4
     - 1.58
     - 1.65
     - 1.83
   * - M3 20 um
     - 5.3 / 12.8
     - 2.40
     - 4.4 / 9.0
     - 2.02
     - 2.24
     - 2.11
   * - M3 50 um
     - 13.7 / 32.6
     - 2.38
     - 11.9 / 23.5
     - 1.98
     - 2.02
     - 2.09
   * - M3 100 um
     - 33.4 / 69.1
     - 2.07
     - 30.5 / 51.6
     - 1.69
     - 1.75
     - 1.95
   * - M4 20 um
     - 5.9 / 15.0
     - 2.53
     - 4.8 / 10.3
     - 2.12
     - 2.25
     - 2.13
   * - M4 50 um
     - 14.7 / 37.2
     - 2.54
     - 12.4 / 26.1
     - 2.12
     - 2.04
     - 2.20
   * - M4 100 um
     - 31.8 / 77.4
     - 2.43
     - 27.9 / 55.5
     - 1.99
     - 1.96
     - 2.19
   * - M5 20 um
     - 5.5 / 13.7
     - 2.51
     - 4.5 / 9.4
     - 2.11
     - 2.26
     - 2.13
   * - M5 50 um
     - 13.4 / 33.8
     - 2.53
     - 11.3 / 23.7
     - 2.11
     - 2.06
     - 2.17
   * - M5 100 um
     - 28.6 / 70.0
     - 2.44
     - 25.1 / 50.2
     - 2.00
     - 1.97
     - 2.20

Every cell costs between 2.41 and 2.98 times its fast-corner delay at the slow corner, and the derates alone account for a factor of 1.105 of that.
SLVT cells cost least (2.41 to 2.43), LVT cells 2.54 to 2.66 and RVT cells 2.69 to 2.98, and the RVT delay cells get dearer as they get larger.

The lowest ratio is that of a 100 um M2 wire behind ``BUFx2_ASAP7_75t_SL``: 1.58 for the wire and 1.65 with its driver, against 2.41 for the best cell (``HB3xp67_ASAP7_75t_SL``), so the same hold delay costs about a third less setup.
A wire has the same resistance and capacitance at both corners, so only the derates and the share of its driver separate them, and that share falls as the wire grows longer and more resistive.
Behind the RVT buffer the same wire gives 1.92, because the weaker driver's own delay under the wire's load grows more at the slow corner.
The wire's price is routing: 100 um of M2 and one driver of 0.073 um\ :sup:`2` buy 53 ps at the fast corner.
Its slew at the D pin reaches 160 ps at the slow corner, which lengthens the capture register's setup time, and with that counted the ratio is 1.84, still below the 2.21 of the best cell on the same count.
The 100 ps that a port path needs at the fast corner would take about 190 um of M2 in two buffered pieces, and for the 6,887 input-port ends that missed hold at the fast corner in run 019 that is about 1.3 m, while both strips together hold about 0.9 m of M2 track (36 um of strip height at a 36 nm pitch over about 940 um).

Hold delay at the top should therefore be bought with SLVT delay cells.
Their ratios lie within 0.02 of each other, so ``HB4xp67_ASAP7_75t_SL`` is preferred, because it gives the most fast-corner delay for its area (276 ps per um\ :sup:`2`, 28 ps a cell).
These cells count toward the limit of 32% SLVT cells.
A wire of up to 100 um on M2 or M3 behind ``BUFx2_ASAP7_75t_SL`` can serve where a path misses by little and the strip has tracks free beside it.

Idle gating
~~~~~~~~~~~

Each channel's clock passes three gates, the partition's root gate and one gate for each strip's pair of slices.
The idle decision is made in the south strip beside the partition and registered on the balanced clock.
Three enable registers then drive the gates, one beside the partition's pin on the pin's own leaf and one beside each slice gate.
Each enable path is therefore short and sees the early clock at both ends.
An enable register in the west column would not meet timing.
For channel 7 at 700 um the path was estimated at 757 ps against the 714 ps period, and that partition now stands more than 830 um from the column.
Every gate stays open while its channel's reset or ``bist_mode`` is active and takes ``scan_en`` as its test enable, so every flop shifts.
The closing sequence and the wake-up time are given in the interface document's Idle clock gating section.

Test
----

Scan
~~~~

After the floorplan every flop becomes its scan twin (``DFFHQN`` to ``SDFH``, ``DFFLQN`` to ``SDFL``), and every inferred clock gate takes ``scan_en`` as its test enable.
After the first global placement the chains are stitched by location.
The flops of each clock domain are cut into vertical strips from west to east, and each chain runs up the west half of its strip and down the east half, so that its two ends lie on the same edge.
A chain changes clock domain as seldom as possible, and a lockup latch (``DLLx1``) stands wherever it does.
Another lockup latch ends every chain, so that the next level's first flop may take any clock branch.

Each partition chain runs straight to its own pair of top ports, so channel ``c`` owns chains ``24c`` to ``24c + 23``, and the top's own chains are 192 to 217.
Chain 192 begins with the TAP's 11 asynchronously reset flops (``DFFASRHQNx1`` behind a multiplexer), which the RTL puts on it, the ``tdo`` flop first on the falling edge of ``tck`` and then the ten rising-edge flops of the state, the IR and ``BIST_CTRL``.
It continues after a lockup latch with its share of the top's flops.
A chain may hold at most 800 flops, and the chains of one level may differ by at most 5%.

.. list-table::
   :header-rows: 1

   * - level
     - flops
     - chains
     - flops a chain
     - lockup latches
   * - partition
     - 17,216
     - 24, ``scan_in[23:0]``
     - 717 or 718
     - 24, one at each chain end, since every flop is on ``clk``
   * - top
     - 19,926
     - 26, ``scan_in[217:192]``
     - 765 or 766, and the TAP's 11 ahead of them on chain 192
     - 26 at the chain ends, one after the TAP's flops, and one at each change between ``clk``, ``hclk`` and ``tck``

The partition's lengths are those of its stitched chains in run 005, and the top's those of run 031.
Chains of 718 flops leave room for 11% more flops before one reaches 800.
The longest top chain (777 flops with the TAP's) leaves room for 2.9% more, and it is within 1.6% of the shortest.
With 25 chains, chain 192 would hold 807 or 808 flops with the TAP's.

BIST
~~~~

Each partition's BIST engine runs two March C- sequencers at once, one for the three 256x64 macros and one for the two 64x256 macros, in every partition together.
March C- takes 10 operations a word, one a cycle, so 2,560 cycles for the 256-word macros and 640 for the 64-word ones, 1.83 us at 1.4 GHz.
Each wrapper's input register and capture register put a read's data three cycles after its request, and the engine compares in two further stages, so ``bist_done`` rises a few cycles after the last operation.
Each partition's done bit and five fail bits reach ``BIST_STATUS`` in the TAP, which the interface document describes with the run sequence.
Every done and fail bit passes a two-stage synchronizer of its own into ``tck``, and the result register in ``mce_bist_controller`` takes a channel's bits only where two successive synchronized samples agree, so the mix that a ``tck`` edge can take as ``rst_n`` clears done and fail together never reaches ``BIST_STATUS``.

Known risks
-----------

The requirements name five risks of this design.
Each row gives what answers it and the run that shows it; the slacks are the worst path of each kind on the routed layouts.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - risk
     - what answers it
     - run
   * - The align and extract stages read the decoder's 1024-bit line window like a crossbar, which makes congestion under the partition's M6 cap.
     - The window sits beside the read staging buffer, so only its 256-bit result travels north, and global routing keeps 15% of M6 in reserve. The congestion map over the window, summed over M2 to M6, has no gcell over capacity and a peak of 95%, and the partition routes with no overflow and no router violation.
     - 009 (map), 012 and 021 (routing)
   * - Staging SRAM reads, with BIST multiplexers on their inputs, feed header decode at 1.4 GHz.
     - The multiplexer stands ahead of the wrapper's input register and the read data is captured before header decode, so each step is a path between registers. At the slow corner the input registers keep +85.4 ps in the functional and BIST modes, the macro to its capture register +386.1 ps (an estimate, on the memories' typical Liberty), and the capture register to header decode +183.6 ps (+128.2 ps to the window). The partition's sign-off passes every mode.
     - 024 (paths), 021 (sign-off)
   * - Most idle power is in the clock trees, and the root gate enables of eight partitions are timed against an early clock.
     - An idle channel closes the root gate at its partition's pin and both slice gates, so its partition tree and slice leaves stop. Idle standard-cell power is 16.8 mW, 6.3% of the workload's, against 15% (run 033); no run splits it between the top's trunk and the rest. Each enable register stands on its partition pin's own leaf: setup +26.9 ps at the slow corner and hold +94.5 ps at the fast one into ``clk_en``, and flat timing across the partition boundary passes in every mode.
     - 033 (idle power, flat timing), 024 (enables)
   * - The running nibble offset and the carried previous value each close in one cycle.
     - At the slow corner the offset into ``u_decoder.s1_offset_q`` keeps +55.3 ps, the decoder's carried value ``carry_exponent_q`` +36.4 ps and the encoder's ``last_exponent`` +378.8 ps. The partition's sign-off passes every mode.
     - 024 (paths), 021 (sign-off)
   * - Shift at the fast corner stresses hold on the chains that placement reorders.
     - Shift hold is repaired after the tree and again at global routing. At the fast corner the partition's chains keep +12.7 ps between registers and +20.5 ps from ``scan_in``, and sign-off's shift mode keeps +21.0 ps of hold on the top, its partitions timed by their views. The shift simulation returns the pattern on all 218 chains of the routed netlists exactly as the hand-off lists give them.
     - 024 (partition paths), 033 (top sign-off, shift simulation)
