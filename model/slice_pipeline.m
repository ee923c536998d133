-- Slice tag stage, tile lookup and pixel queue of falconet-tex, one rule per clock cycle

const
  LINES: 4;
  SLOTS: 2;
  BEATS: 2;
  TILES: 3;
  MISS_ENTRIES: 2;
  READ_ENTRIES: 4;
  PIXEL_ENTRIES: 2;
  PIXEL_BLOCKS: 2;
  WRITE_CYCLES: 4;

type
  Line: 0 .. LINES - 1;
  Parity: 0 .. 1;
  Slot: 0 .. SLOTS - 1;
  Beat: 0 .. BEATS - 1;
  Tile: 0 .. TILES - 1;
  Block: 0 .. TILES * BEATS - 1;
  Offer: 0 .. 7;
  FillChoice: 0 .. SLOTS * BEATS;
  BlockIndex: 0 .. PIXEL_BLOCKS - 1;
  BlockCount: 0 .. PIXEL_BLOCKS;
  RefCount: 0 .. PIXEL_ENTRIES + 1;
  ReadCount: 0 .. READ_ENTRIES;
  Step: 0 .. WRITE_CYCLES - 1;

  Descriptor: record
    valid: boolean;
    count: BlockCount;
    block: array [BlockIndex] of Block;
    index: BlockIndex;
    line: array [BlockIndex] of Line;
  end;

  -- data is the block whose texels the latent banks hold for this line
  LatentLine: record
    valid: boolean;
    tag: Block;
    pending: boolean;
    ready: boolean;
    refs: RefCount;
    data: Block;
  end;

  Victim: record
    valid: boolean;
    line: Line;
  end;

  Miss: record
    block: Block;
    line: Line;
  end;

  TileSlot: record
    valid: boolean;
    tile: Tile;
    arrived: array [Beat] of boolean;
    reads: ReadCount;
  end;

  Read: record
    slot: Slot;
    beat: Beat;
    line: Line;
  end;

  BlockData: record
    valid: boolean;
    data: Block;
    line: Line;
  end;

  Decompress: record
    valid: boolean;
    data: Block;
    line: Line;
    step: Step;
  end;

  Pixel: record
    count: BlockCount;
    block: array [BlockIndex] of Block;
    line: array [BlockIndex] of Line;
  end;

  Slice: record
    descriptor: Descriptor;
    lines: array [Line] of LatentLine;
    victim: array [Parity] of Victim;
    misses: array [0 .. MISS_ENTRIES - 1] of Miss;
    miss_count: 0 .. MISS_ENTRIES;
    slots: array [Slot] of TileSlot;
    store: array [Slot] of array [Beat] of Tile;
    reads: array [0 .. READ_ENTRIES - 1] of Read;
    read_count: 0 .. READ_ENTRIES;
    block_out: BlockData;
    decompress: Decompress;
    pixels: array [0 .. PIXEL_ENTRIES - 1] of Pixel;
    pixel_count: 0 .. PIXEL_ENTRIES;
  end;

var
  q: Slice;

-- Block map

const
  NO_OFFER: 0;
  NO_FILL: SLOTS * BEATS;

function tile_of(b: Block): Tile;
begin
  return b / BEATS;
end;

function beat_of(b: Block): Beat;
begin
  return b % BEATS;
end;

function parity_of(b: Block): Parity;
begin
  return tile_of(b) % 2;
end;

function line_parity(l: Line): Parity;
begin
  return l / (LINES / 2);
end;

-- Pixels draw on blocks 0 and 1 (tile 0, even mip), 2 (tile 1, odd mip) and 4 (tile 2, even mip)
function used_block(u: 0 .. 3): Block;
begin
  return u = 3 ? 4 : u;
end;

-- Offer 1 to 4 is a pixel of one block, 5 to 7 a pixel of two
function offer_count(o: Offer): BlockCount;
begin
  return o <= 4 ? 1 : 2;
end;

function offer_block(o: Offer; k: BlockIndex): Block;
begin
  switch o
    case 5: return k = 0 ? 0 : 1;
    case 6: return k = 0 ? 0 : 2;
    case 7: return k = 0 ? 1 : 4;
  else
    return used_block(o - 1);
  endswitch;
end;

-- Registered state helpers

function free_line(var n: Slice; l: Line): boolean;
begin
  return !n.lines[l].pending & n.lines[l].refs = 0;
end;

function free_slot(var n: Slice; t: Slot): boolean;
begin
  return !n.slots[t].valid
       | (n.slots[t].reads = 0
          & forall b: Beat do n.slots[t].arrived[b] endforall);
end;

function head_lines_ready(var n: Slice): boolean;
begin
  return n.pixel_count > 0
       & forall k: BlockIndex do
           k < n.pixels[0].count -> n.lines[n.pixels[0].line[k]].ready
         endforall;
end;

-- Queues

procedure pop_miss(var n: Slice);
begin
  for e: 0 .. MISS_ENTRIES - 1 do
    if e + 1 < n.miss_count then
      n.misses[e] := n.misses[e + 1];
    endif;
  endfor;
  n.miss_count := n.miss_count - 1;
  undefine n.misses[n.miss_count];
end;

procedure pop_read(var n: Slice);
begin
  for e: 0 .. READ_ENTRIES - 1 do
    if e + 1 < n.read_count then
      n.reads[e] := n.reads[e + 1];
    endif;
  endfor;
  n.read_count := n.read_count - 1;
  undefine n.reads[n.read_count];
end;

procedure pop_pixel(var n: Slice);
begin
  for e: 0 .. PIXEL_ENTRIES - 1 do
    if e + 1 < n.pixel_count then
      n.pixels[e] := n.pixels[e + 1];
    endif;
  endfor;
  n.pixel_count := n.pixel_count - 1;
  undefine n.pixels[n.pixel_count];
end;

-- Pops happen before pushes within a cycle, so a push checks the registered count
procedure push_read(var n: Slice; registered: ReadCount; t: Slot; b: Beat; l: Line);
begin
  assert registered < READ_ENTRIES "read queue overrun";
  n.reads[n.read_count].slot := t;
  n.reads[n.read_count].beat := b;
  n.reads[n.read_count].line := l;
  n.read_count := n.read_count + 1;
end;

procedure clear_descriptor(var n: Slice);
begin
  n.descriptor.valid := false;
  n.descriptor.count := 0;
  undefine n.descriptor.block;
  undefine n.descriptor.index;
  undefine n.descriptor.line;
end;

startstate "core reset released"
begin
  clear_descriptor(q);
  for l: Line do
    q.lines[l].valid := false;
    undefine q.lines[l].tag;
    q.lines[l].pending := false;
    q.lines[l].ready := false;
    q.lines[l].refs := 0;
    undefine q.lines[l].data;
  endfor;
  for p: Parity do
    q.victim[p].valid := true;
    q.victim[p].line := p * (LINES / 2);
  endfor;
  undefine q.misses;
  q.miss_count := 0;
  for t: Slot do
    q.slots[t].valid := false;
    undefine q.slots[t].tile;
    undefine q.slots[t].arrived;
    q.slots[t].reads := 0;
  endfor;
  undefine q.store;
  undefine q.reads;
  q.read_count := 0;
  q.block_out.valid := false;
  undefine q.block_out.data;
  undefine q.block_out.line;
  q.decompress.valid := false;
  undefine q.decompress.data;
  undefine q.decompress.line;
  undefine q.decompress.step;
  undefine q.pixels;
  q.pixel_count := 0;
end;

-- One clock cycle
--
-- n holds the registers during the cycle and q takes the values at its end.
-- The inputs are the pixel offered by footprint, the fill beat in the pin
-- register and the MAC context ready.

ruleset offer: Offer; fill: FillChoice; mac_ready: boolean do
rule "cycle"
  (offer != NO_OFFER -> !q.descriptor.valid | q.descriptor.index = q.descriptor.count - 1)
  & (fill != NO_FILL -> q.slots[fill / BEATS].valid & !q.slots[fill / BEATS].arrived[fill % BEATS])
  & (!mac_ready -> head_lines_ready(q))
==>
var
  n: Slice;
  fill_slot: Slot;
  fill_beat: Beat;
  x: Block;
  hit: Victim;
  touched: Victim;
  victim: Victim;
  last: boolean;
  finished: boolean;
  head: Read;
  miss: Miss;
  slot_hit: boolean;
  slot: Slot;
  slot_found: boolean;
  l: Line;
  candidate: boolean;
begin
  n := q;

  -- Fill beat from the pin register
  if fill != NO_FILL then
    fill_slot := fill / BEATS;
    fill_beat := fill % BEATS;
    q.store[fill_slot][fill_beat] := n.slots[fill_slot].tile;
    q.slots[fill_slot].arrived[fill_beat] := true;
  endif;

  -- Decompress writes and line_done
  if n.decompress.valid then
    l := n.decompress.line;
    assert n.lines[l].pending "decompress writes a line that is not pending";
    if n.decompress.step = WRITE_CYCLES - 1 then
      q.lines[l].pending := false;
      q.lines[l].ready := true;
      q.lines[l].data := n.decompress.data;
      q.decompress.valid := false;
      undefine q.decompress.data;
      undefine q.decompress.line;
      undefine q.decompress.step;
    else
      q.decompress.step := n.decompress.step + 1;
    endif;
  endif;
  if n.block_out.valid then
    assert !q.decompress.valid "block data while decompress is busy";
    q.decompress.valid := true;
    q.decompress.data := n.block_out.data;
    q.decompress.line := n.block_out.line;
    q.decompress.step := 0;
    q.block_out.valid := false;
    undefine q.block_out.data;
    undefine q.block_out.line;
  endif;

  -- Block store read from the read queue head
  if n.read_count > 0 then
    head := n.reads[0];
    cover "read waits for a fill write" n.slots[head.slot].arrived[head.beat] & fill != NO_FILL;
    if n.slots[head.slot].arrived[head.beat]
       & fill = NO_FILL
       & !n.block_out.valid
       & (!n.decompress.valid | n.decompress.step >= WRITE_CYCLES - 2)
    then
      assert n.slots[head.slot].valid "read from an invalid slot";
      q.block_out.valid := true;
      q.block_out.data := n.store[head.slot][head.beat] * BEATS + head.beat;
      q.block_out.line := head.line;
      q.slots[head.slot].reads := q.slots[head.slot].reads - 1;
      pop_read(q);
    endif;
  endif;

  -- Tile lookup of the miss FIFO head
  if n.miss_count > 0 then
    miss := n.misses[0];
    slot_hit := false;
    for t: Slot do
      if n.slots[t].valid & n.slots[t].tile = tile_of(miss.block) then
        assert !slot_hit "tile in two slots";
        slot_hit := true;
        slot := t;
      endif;
    endfor;

    if slot_hit then
      cover "tile hit while its beat is on the fill bus"
        fill != NO_FILL & fill_slot = slot & fill_beat = beat_of(miss.block);
      cover "tile hit on an arrived beat while another is outstanding"
        n.slots[slot].arrived[beat_of(miss.block)]
        & exists b: Beat do !n.slots[slot].arrived[b] endexists;
      push_read(q, n.read_count, slot, beat_of(miss.block), miss.line);
      q.slots[slot].reads := q.slots[slot].reads + 1;
      pop_miss(q);
    else
      slot_found := false;
      for t: Slot do
        if !slot_found & !n.slots[t].valid then
          slot_found := true;
          slot := t;
        endif;
      endfor;
      if !slot_found then
        for t: Slot do
          if !slot_found & free_slot(n, t) then
            slot_found := true;
            slot := t;
          endif;
        endfor;
      endif;

      cover "tile miss waits for a free slot" !slot_found;
      if slot_found then
        cover "slot reused" n.slots[slot].valid;
        assert n.slots[slot].reads = 0 "slot reused with reads queued";
        assert !n.slots[slot].valid
             | forall b: Beat do n.slots[slot].arrived[b] endforall
             "slot reused with beats outstanding";
        assert fill = NO_FILL | fill_slot != slot "fill on a slot being reused";
        q.slots[slot].valid := true;
        q.slots[slot].tile := tile_of(miss.block);
        for b: Beat do
          q.slots[slot].arrived[b] := false;
        endfor;
        q.slots[slot].reads := 1;
        undefine q.store[slot];
        push_read(q, n.read_count, slot, beat_of(miss.block), miss.line);
        pop_miss(q);
      endif;
    endif;
  endif;

  -- Pixel queue head issue, bank read and release
  if mac_ready & head_lines_ready(n) then
    for k: BlockIndex do
      if k < n.pixels[0].count then
        l := n.pixels[0].line[k];
        assert n.lines[l].tag = n.pixels[0].block[k] "line no longer holds the pixel's block";
        assert !(n.decompress.valid & n.decompress.line = l) "bank read and write of one line";
        assert !isundefined(n.lines[l].data) "pixel reads a line being filled";
        assert n.lines[l].data = n.pixels[0].block[k] "pixel reads data of another block";
        assert q.lines[l].refs > 0 "release of a line without references";
        q.lines[l].refs := q.lines[l].refs - 1;
      endif;
    endfor;
    pop_pixel(q);
  endif;

  -- Tag stage lookup
  touched.valid := false;
  undefine touched.line;
  finished := false;
  if n.descriptor.valid then
    x := n.descriptor.block[n.descriptor.index];
    last := n.descriptor.index = n.descriptor.count - 1;
    hit.valid := false;
    for m: Line do
      if n.lines[m].valid & n.lines[m].tag = x then
        assert !hit.valid "block in two lines";
        hit.valid := true;
        hit.line := m;
      endif;
    endfor;

    cover "last lookup waits for pixel queue room" last & n.pixel_count = PIXEL_ENTRIES;
    if !last | n.pixel_count < PIXEL_ENTRIES then
      if hit.valid then
        cover "hit on a line whose miss is still queued"
          n.miss_count > 0 & n.misses[n.miss_count - 1].line = hit.line;
        cover "hit on a line that becomes ready in this cycle"
          n.decompress.valid & n.decompress.line = hit.line
          & n.decompress.step = WRITE_CYCLES - 1;
        q.lines[hit.line].refs := q.lines[hit.line].refs + 1;
        touched := hit;
      else
        victim := n.victim[parity_of(x)];
        cover "miss waits for a victim" !victim.valid;
        cover "miss waits for the miss FIFO" victim.valid & n.miss_count = MISS_ENTRIES;
        if victim.valid & n.miss_count < MISS_ENTRIES then
          cover "miss takes the only free line of its parity"
            forall m: Line do
              (line_parity(m) = parity_of(x) & m != victim.line) -> !free_line(n, m)
            endforall;
          cover "line evicted" n.lines[victim.line].valid;
          l := victim.line;
          assert line_parity(l) = parity_of(x) "victim of the other mip parity";
          assert n.lines[l].refs = 0 "line with references evicted";
          assert !n.lines[l].pending "pending line evicted";
          q.lines[l].valid := true;
          q.lines[l].tag := x;
          q.lines[l].pending := true;
          q.lines[l].ready := false;
          q.lines[l].refs := 1;
          undefine q.lines[l].data;
          q.misses[q.miss_count].block := x;
          q.misses[q.miss_count].line := l;
          q.miss_count := q.miss_count + 1;
          touched := victim;
        endif;
      endif;
    endif;

    if touched.valid then
      q.descriptor.line[n.descriptor.index] := touched.line;
      if last then
        q.pixels[q.pixel_count].count := n.descriptor.count;
        q.pixels[q.pixel_count].block := n.descriptor.block;
        q.pixels[q.pixel_count].line := q.descriptor.line;
        q.pixel_count := q.pixel_count + 1;
        clear_descriptor(q);
        finished := true;
      else
        q.descriptor.index := n.descriptor.index + 1;
      endif;
    endif;
  endif;

  -- Next descriptor from footprint
  if offer != NO_OFFER & (!n.descriptor.valid | finished) then
    q.descriptor.valid := true;
    q.descriptor.count := offer_count(offer);
    for k: BlockIndex do
      if k < q.descriptor.count then
        q.descriptor.block[k] := offer_block(offer, k);
      endif;
    endfor;
    q.descriptor.index := 0;
  endif;

  -- Victims for the next cycle, lowest free line first
  for parity: Parity do
    victim.valid := false;
    undefine victim.line;
    for m: Line do
      candidate := line_parity(m) = parity
                 & free_line(n, m)
                 & !(touched.valid & touched.line = m);
      if candidate & !victim.valid then
        victim.valid := true;
        victim.line := m;
      endif;
    endfor;
    q.victim[parity] := victim;
  endfor;
end;
endruleset;

-- Properties

function references_match(): boolean;
var count: array [Line] of RefCount;
begin
  for l: Line do
    count[l] := 0;
  endfor;
  if q.descriptor.valid then
    for k: BlockIndex do
      if k < q.descriptor.index then
        count[q.descriptor.line[k]] := count[q.descriptor.line[k]] + 1;
      endif;
    endfor;
  endif;
  for e: 0 .. PIXEL_ENTRIES - 1 do
    if e < q.pixel_count then
      for k: BlockIndex do
        if k < q.pixels[e].count then
          count[q.pixels[e].line[k]] := count[q.pixels[e].line[k]] + 1;
        endif;
      endfor;
    endif;
  endfor;
  return forall l: Line do q.lines[l].refs = count[l] endforall;
end;

function reads_match(): boolean;
var count: array [Slot] of ReadCount;
begin
  for t: Slot do
    count[t] := 0;
  endfor;
  for e: 0 .. READ_ENTRIES - 1 do
    if e < q.read_count then
      count[q.reads[e].slot] := count[q.reads[e].slot] + 1;
    endif;
  endfor;
  return forall t: Slot do q.slots[t].reads = count[t] endforall;
end;

-- Each pending line is on its way in exactly one place
function fetches_match(): boolean;
var count: array [Line] of 0 .. LINES;
begin
  for l: Line do
    count[l] := 0;
  endfor;
  for e: 0 .. MISS_ENTRIES - 1 do
    if e < q.miss_count then
      count[q.misses[e].line] := count[q.misses[e].line] + 1;
    endif;
  endfor;
  for e: 0 .. READ_ENTRIES - 1 do
    if e < q.read_count then
      count[q.reads[e].line] := count[q.reads[e].line] + 1;
    endif;
  endfor;
  if q.block_out.valid then
    count[q.block_out.line] := count[q.block_out.line] + 1;
  endif;
  if q.decompress.valid then
    count[q.decompress.line] := count[q.decompress.line] + 1;
  endif;
  return forall l: Line do count[l] = (q.lines[l].pending ? 1 : 0) endforall;
end;

function tags_distinct(): boolean;
var seen: array [Block] of boolean;
begin
  for b: Block do
    seen[b] := false;
  endfor;
  for l: Line do
    if q.lines[l].valid then
      if seen[q.lines[l].tag] then
        return false;
      endif;
      seen[q.lines[l].tag] := true;
    endif;
  endfor;
  return true;
end;

invariant "block in one line at most"
  tags_distinct();

invariant "tile in one slot at most"
  (q.slots[0].valid & q.slots[1].valid) -> q.slots[0].tile != q.slots[1].tile;

invariant "line of the block's mip parity"
  forall l: Line do
    q.lines[l].valid -> line_parity(l) = parity_of(q.lines[l].tag)
  endforall;

invariant "reference count matches users"
  references_match();

invariant "read count matches queued reads"
  reads_match();

invariant "pending line has one fetch in flight"
  fetches_match();

invariant "ready line holds its block"
  forall l: Line do
    q.lines[l].ready = (q.lines[l].valid & !q.lines[l].pending)
    & (q.lines[l].ready -> q.lines[l].data = q.lines[l].tag)
  endforall;

invariant "queued read matches its line"
  forall e: 0 .. READ_ENTRIES - 1 do
    e < q.read_count ->
      q.slots[q.reads[e].slot].valid
      & q.slots[q.reads[e].slot].tile = tile_of(q.lines[q.reads[e].line].tag)
      & q.reads[e].beat = beat_of(q.lines[q.reads[e].line].tag)
  endforall;
