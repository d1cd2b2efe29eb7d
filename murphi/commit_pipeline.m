const
  ROWS: 2;
  LANES: 2;
  STRINGS: 3;
  BUCKETS: 1;
  SEGMENTS: 2;                  -- data words of strings 1 and 2
  HEAP_SPARE: 0;                -- 0 seals at the third string, 1 holds all three
  HEAP_WORDS: 2 * (SEGMENTS + 1) + HEAP_SPARE;
  CODE_LIMIT: 3;
  WINDOW: 3;
  LATENCY: 4;                   -- accept to response, cycles
  COPIES: 2;
  HEAP_FAULTS: true;            -- uncorrectable header or first data word written with an entry
  STAGING_FAULTS: false;        -- uncorrectable last staging word of an inserted string
  MIRROR_WORDS: HEAP_WORDS;     -- newest heap words held by the mirror, at address modulo this

  -- Planted bugs, all false here. The mutants target turns each one on in a copy.
  BUG_BYPASS_AT_RETURN: false;  -- head bypass looked up only when the read data returns
  BUG_NO_HOLD_BACK: false;      -- no read is held back behind a write of the same word
  BUG_LANE_NO_HOLD_BACK: false; -- lane reads are not held back, allocator reads are
  BUG_COPY_DROPS_FAULT: false;  -- copies keep decoded fields only
  BUG_HEAD_FIRST: false;        -- head write takes the cycle of the last data write
  BUG_START_FROM_LANE_HEAD: false; -- commit point decides a miss on the lane's head, not the re-read
  BUG_COPY_KEPT: false;         -- copy not invalidated when an insert starts to overwrite it
  BUG_COPY_ANY_LENGTH: false;   -- copy header checked on the tag only
  BUG_NO_SETTLE: false;         -- word 0 prefetched while it is still being written
  BUG_NO_PATCH: false;          -- an insert does not patch the heads of waiting slots
  BUG_RESPONSE_OVER_PATCH: false; -- head read data overrides a head the slot already has
  BUG_BYPASS_CLEAR_WINS: false; -- head write in an insert's commit cycle clears the new bypass
  BUG_MIRROR_NO_FLOOR: false;   -- a walk starts from the mirror below its oldest word
  BUG_MIRROR_FLOOR_AT_BUMP: false; -- an aborted insert leaves the mirror's oldest word in place

type
  SeqId: 0..2 * ROWS - 1;
  SeqCount: 0..2 * ROWS;
  PortId: 0..1;
  RowCount: 0..ROWS;
  LaneId: 0..LANES - 1;
  Requester: 0..LANES - 1;
  StrId: 1..STRINGS;
  BucketId: 0..BUCKETS - 1;
  Slot: 0..CODE_LIMIT - 1;
  Ptr: 0..CODE_LIMIT;                   -- CODE_LIMIT is the end of a chain
  WordCount: 0..HEAP_WORDS;
  Index: 0..SEGMENTS - 1;
  IndexCount: 0..SEGMENTS;
  CopyId: 0..COPIES - 1;
  CopyRef: 0..COPIES;                   -- COPIES is no copy
  Stage: 1..LATENCY;
  Address: 0..2 * HEAP_WORDS;
  MirrorIndex: 0..MIRROR_WORDS - 1;

  Fault: enum { F_NONE, F_HEADER, F_DATA, F_STAGING };
  ResultKind: enum { R_NONE, R_HIT, R_MISS, R_MARKED };
  OutcomeKind: enum { O_HIT, O_INSERT, O_ECC, O_FULL };
  ReadKind: enum { K_NONE, K_HEAD, K_ENTRY };
  WriteKind: enum { W_NONE, W_HEADER, W_DATA, W_HEAD };
  AllocState: enum { S_IDLE, S_HEADER, S_DATA, S_END, S_INSERT };

  Word: record
    str: StrId;
    code: Slot;
    next: Ptr;
    fault: Fault;                       -- F_HEADER or F_DATA (first data word)
    header: boolean;
    data: boolean;
  end;

  DataWord: record
    owner: StrId;
    bad: boolean;
  end;

  Read: record
    kind: ReadKind;
    bucket: BucketId;
    slot: Slot;
    sampled: boolean;
    wait: 0..LATENCY;
    ptr: Ptr;                           -- head data
    entry: Word;                        -- entry data
  end;

  AllocRead: record
    kind: ReadKind;
    seq: SeqId;                         -- slot of a head read
    bucket: BucketId;
    slot: Slot;
    ptr: Ptr;
    entry: Word;
  end;

  Write: record
    kind: WriteKind;
    bucket: BucketId;
    slot: Slot;
    index: Index;
    str: StrId;
    next: Ptr;
    fault: Fault;
    copy: CopyId;
  end;

  LaneState: enum { L_IDLE, L_ISSUE, L_WAIT };

  Lane: record
    state: LaneState;
    seq: SeqId;
    str: StrId;
    started: boolean;
    start: Ptr;
    ptr: Ptr;
  end;

  WindowEntry: record
    result: ResultKind;
    code: Slot;
    start: Ptr;
  end;

  LookaheadSlot: record
    ready: boolean;
    in_flight: boolean;
    head: Ptr;
    copy: CopyRef;                      -- copy the head points at
  end;

  Bypass: record
    valid: boolean;
    bucket: BucketId;
    head: Ptr;
  end;

  Copy: record
    valid: boolean;
    slot: Slot;
    header: Word;                       -- header flops, flags unused
    words: array [Index] of DataWord;
  end;

  Candidate: record
    valid: boolean;
    last: boolean;
    word: DataWord;
    foreign: boolean;                   -- a mirror word that is not the entry's
  end;

  MirrorWord: record
    header: boolean;
    slot: Slot;
    index: Index;                       -- data words
    str: StrId;
    next: Ptr;                          -- header words
    bad: boolean;
  end;

var
  -- INPUTS AND STAGING
  next_row: array [PortId] of RowCount;
  staged: array [SeqId] of StrId;
  fault_used: boolean;

  -- LANES
  lanes: array [LaneId] of Lane;
  reads: array [Requester] of Read;

  -- DICTIONARY MEMORY
  heads: array [BucketId] of Ptr;
  heap: array [Slot] of Word;
  published: 0..CODE_LIMIT;             -- entries whose head write is performed
  write_stage: Write;

  -- ALLOCATOR READ PORT
  alloc_pipe: array [Stage] of AllocRead;

  -- REORDER WINDOW AND LOOKAHEAD SLOTS
  commit_ptr: SeqCount;
  committed: boolean;                   -- a row committed in the last cycle
  fetch_ptr: SeqCount;
  issue_ptr: SeqCount;
  window: array [SeqId] of WindowEntry;
  slots: array [SeqId] of LookaheadSlot;

  -- COMMIT STATE
  state: AllocState;
  current_head: Ptr;
  stop_ptr: Ptr;
  walk_ptr: Ptr;
  header_requested: boolean;
  prefetched: boolean;
  data_copy: CopyId;
  entry_next: Ptr;
  entry_code: Slot;
  issue_count: IndexCount;
  candidate: Candidate;
  compare: Candidate;
  header_owed: boolean;
  staging_age: 1..SEGMENTS + 1;         -- cycles since the staging read of word 0
  insert_fault: Fault;
  pending_write: Write;                 -- issued in the cycle after an insert commits
  bypass: Bypass;
  copies: array [CopyId] of Copy;
  copy_fill: CopyId;

  -- HEAP MIRROR
  mirror: array [MirrorIndex] of MirrorWord;
  heap_top: WordCount;                  -- end of the highest entry written, committed or not
  walk_mirror: boolean;                 -- first entry of the walk read from the mirror
  mirror_header_ready: boolean;
  mirror_header: MirrorWord;            -- read at the commit point

  code_count: 0..CODE_LIMIT;
  bump: WordCount;
  sealed: boolean;

  -- REFERENCE DICTIONARY
  ref_heads: array [BucketId] of Ptr;
  ref_heap: array [Slot] of Word;
  ref_count: 0..CODE_LIMIT;
  ref_bump: WordCount;
  ref_sealed: boolean;

-- STRINGS
-- All three strings share one hash tag. Strings 1 and 2 have one length and differ in their last
-- segment. String 3 is empty, an entry of one header word.

function entry_words(s: StrId): WordCount;
begin
  if s = 3 then return 1; else return SEGMENTS + 1; endif;
end;

function long(s: StrId): boolean;
begin
  return s != 3;
end;

function bucket_of(s: StrId): BucketId;
begin
  return ((s - 1) * BUCKETS) / STRINGS;
end;

function header_matches(s: StrId; e: StrId): boolean;
begin
  return entry_words(s) = entry_words(e);
end;

function word_equal(s: StrId; c: Candidate): boolean;
begin
  return !c.last | c.word.owner = s;
end;

-- Lanes and the reference walk compare a whole entry at once.
function entry_step(s: StrId; e: Word): ResultKind;
begin
  if e.fault = F_HEADER then return R_MARKED; endif;
  if header_matches(s, e.str) & long(s) & e.fault = F_DATA then return R_MARKED; endif;
  if e.str = s then return R_HIT; endif;
  return R_MISS;
end;

function seq_of(port: PortId; row: RowCount): SeqCount;
begin
  return 2 * row + port;
end;

function fits(s: StrId): boolean;
begin
  return !sealed & bump + entry_words(s) <= HEAP_WORDS & code_count < CODE_LIMIT;
end;

function copy_at(p: Ptr): CopyRef;
begin
  for c: CopyId do
    if copies[c].valid & copies[c].slot = p then return c; endif;
  endfor;
  return COPIES;
end;

-- Entries lie in the heap in slot order, so an entry's first word follows from the older ones.
function base_of(p: Slot): WordCount;
var words: WordCount;
begin
  words := 0;
  for i: Slot do
    if i < p then words := words + entry_words(heap[i].str); endif;
  endfor;
  return words;
end;

function mirror_index(a: Address): MirrorIndex;
begin
  return a % MIRROR_WORDS;
end;

function write_address(w: Write): Address;
begin
  if w.kind = W_HEADER then return base_of(w.slot); endif;
  return base_of(w.slot) + 1 + w.index;
end;

function heap_written(): boolean;
begin
  return write_stage.kind = W_HEADER | write_stage.kind = W_DATA;
end;

-- The oldest word still held is MIRROR_WORDS below the end of the highest entry written, which
-- an aborted insert can raise above the bump pointer.
function in_range(p: Slot): boolean;
var top: WordCount;
begin
  top := BUG_MIRROR_FLOOR_AT_BUMP ? bump : heap_top;
  return base_of(p) + MIRROR_WORDS >= top;
end;

function in_mirror(p: Slot): boolean;
begin
  return BUG_MIRROR_NO_FLOOR | in_range(p);
end;

function mirror_clash(p: Slot): boolean;
begin
  return heap_written() & mirror_index(write_address(write_stage)) = mirror_index(base_of(p));
end;

function mirror_word_of(m: MirrorWord; p: Slot; header: boolean; i: Index): boolean;
begin
  if isundefined(m.str) then return false; endif;
  if m.header != header | m.slot != p | m.str != heap[p].str then return false; endif;
  return header | m.index = i;
end;

function mirror_holds(p: Slot): boolean;
begin
  if !mirror_word_of(mirror[mirror_index(base_of(p))], p, true, 0) then return false; endif;
  if long(heap[p].str) then
    for i: Index do
      if !mirror_word_of(mirror[mirror_index(base_of(p) + 1 + i)], p, false, i) then return false; endif;
    endfor;
  endif;
  return true;
end;

function settling(): boolean;
begin
  return write_stage.kind = W_HEADER | (write_stage.kind = W_DATA & write_stage.index = 0);
end;

function front_ready(): boolean;
begin
  return state = S_IDLE & commit_ptr < fetch_ptr & slots[commit_ptr].ready;
end;

function front_head(): Ptr;
begin
  if BUG_START_FROM_LANE_HEAD & window[commit_ptr].result = R_MISS then
    return window[commit_ptr].start;
  endif;
  return slots[commit_ptr].head;
end;

function front_stop(): Ptr;
begin
  if window[commit_ptr].result = R_MARKED then return CODE_LIMIT; endif;
  return window[commit_ptr].start;
end;

-- An insert starts in this cycle, so this cycle chooses its injected fault.
function insert_starts(): boolean;
begin
  if front_ready() then
    return front_head() = front_stop() & window[commit_ptr].result != R_HIT
           & fits(staged[commit_ptr]) & long(staged[commit_ptr]);
  endif;
  return state = S_END & window[commit_ptr].result != R_HIT & fits(staged[commit_ptr]);
end;

-- REFERENCE OUTCOME
-- The canonical walk on the reference dictionary, which changes only at commit and in seq order.

procedure reference_commit(s: StrId; fault: Fault; var kind: OutcomeKind; var code: Slot);
var p: Ptr;
var done: boolean;
begin
  p := ref_heads[bucket_of(s)];
  done := false;
  undefine code;
  while !done do
    if p = CODE_LIMIT then
      if ref_sealed | ref_bump + entry_words(s) > HEAP_WORDS | ref_count = CODE_LIMIT then
        ref_sealed := true;
        kind := O_FULL;
      elsif fault = F_STAGING then
        kind := O_ECC;
      else
        code := ref_count;
        ref_heap[ref_count].str := s;
        ref_heap[ref_count].code := ref_count;
        ref_heap[ref_count].next := ref_heads[bucket_of(s)];
        ref_heap[ref_count].fault := fault;
        ref_heap[ref_count].header := true;
        ref_heap[ref_count].data := true;
        ref_heads[bucket_of(s)] := ref_count;
        ref_count := ref_count + 1;
        ref_bump := ref_bump + entry_words(s);
        kind := O_INSERT;
      endif;
      done := true;
    else
      switch entry_step(s, ref_heap[p])
        case R_MARKED:
          kind := O_ECC;
          done := true;
        case R_HIT:
          kind := O_HIT;
          code := p;
          done := true;
        else
          p := ref_heap[p].next;
      endswitch;
    endif;
  endwhile;
end;

-- COMMIT

procedure commit(kind: OutcomeKind; code: Slot; fault: Fault);
var s: StrId;
var w: WindowEntry;
var expected_kind: OutcomeKind;
var expected_code: Slot;
begin
  s := staged[commit_ptr];
  w := window[commit_ptr];
  reference_commit(s, fault, expected_kind, expected_code);
  if fault = F_STAGING & bump + entry_words(s) > heap_top then
    heap_top := bump + entry_words(s);
  endif;
  cover "miss turned into a hit" w.result = R_MISS & kind = O_HIT;
  cover "hit ends with the ECC code" w.result = R_HIT & kind = O_ECC | !HEAP_FAULTS;
  cover "marked miss ends with the ECC code" w.result = R_MARKED & kind = O_ECC | !HEAP_FAULTS;
  cover "row gets the heap-full code" kind = O_FULL | HEAP_SPARE > 0;
  cover "insert ends on a staging fault" fault = F_STAGING | !STAGING_FAULTS;
  -- Only two buckets and a window of 4 let a row walk from an entry that has left both copies,
  -- and a mirror smaller than the heap never holds such an entry at these sizes.
  cover "row commits on a mirror entry"
    walk_mirror | BUCKETS = 1 | WINDOW < 4 | MIRROR_WORDS < HEAP_WORDS;
  cover "hit on mirror data words"
    walk_mirror & long(s) & kind = O_HIT | BUCKETS = 1 | WINDOW < 4 | MIRROR_WORDS < HEAP_WORDS;
  assert kind = expected_kind "outcome differs from the canonical walk";
  if kind = O_HIT | kind = O_INSERT then
    assert code = expected_code "code differs from the canonical walk";
  endif;

  undefine staged[commit_ptr];
  undefine window[commit_ptr];
  window[commit_ptr].result := R_NONE;
  undefine slots[commit_ptr];
  commit_ptr := commit_ptr + 1;
  committed := true;
  if issue_ptr < commit_ptr then issue_ptr := commit_ptr; endif;

  state := S_IDLE;
  undefine current_head;
  undefine stop_ptr;
  undefine walk_ptr;
  undefine header_requested;
  undefine data_copy;
  undefine entry_next;
  undefine entry_code;
  undefine issue_count;
  undefine candidate;
  candidate.valid := false;
  undefine compare;
  compare.valid := false;
  undefine staging_age;
  undefine insert_fault;
  walk_mirror := false;
  undefine mirror_header_ready;
  undefine mirror_header;
end;

-- MEMORY PORTS

procedure retire_read(r: Requester);
begin
  undefine reads[r];
  reads[r].kind := K_NONE;
end;

procedure issue_head_read(r: Requester; b: BucketId);
begin
  assert reads[r].kind = K_NONE "second read from one lane";
  reads[r].kind := K_HEAD;
  reads[r].bucket := b;
  reads[r].sampled := false;
end;

procedure issue_entry_read(r: Requester; p: Slot);
begin
  assert reads[r].kind = K_NONE "second read from one lane";
  reads[r].kind := K_ENTRY;
  reads[r].slot := p;
  reads[r].sampled := false;
end;

function delivered(r: Requester): boolean;
begin
  return reads[r].kind != K_NONE & reads[r].sampled & reads[r].wait = 0;
end;

function head_collides(b: BucketId): boolean;
begin
  return write_stage.kind = W_HEAD & write_stage.bucket = b;
end;

function entry_collides(p: Slot): boolean;
begin
  return (write_stage.kind = W_HEADER | write_stage.kind = W_DATA) & write_stage.slot = p;
end;

-- Lane reads are accepted a cycle after they are issued. Every read samples the RAM before the
-- write of the same cycle.
procedure lane_reads();
var collide: boolean;
begin
  for r: Requester do
    if reads[r].kind != K_NONE then
      if reads[r].sampled then
        if reads[r].wait > 0 then reads[r].wait := reads[r].wait - 1; endif;
      else
        if reads[r].kind = K_HEAD then
          collide := head_collides(reads[r].bucket);
        else
          collide := entry_collides(reads[r].slot);
        endif;
        if collide & !BUG_NO_HOLD_BACK & !BUG_LANE_NO_HOLD_BACK then
          cover "lane read held back" true;
        else
          reads[r].sampled := true;
          reads[r].wait := LATENCY;
          if collide then
            -- read during write of the same word, block RAM output undefined
            undefine reads[r].ptr;
            undefine reads[r].entry;
          elsif reads[r].kind = K_HEAD then
            reads[r].ptr := heads[reads[r].bucket];
          else
            reads[r].entry := heap[reads[r].slot];
          endif;
        endif;
      endif;
    endif;
  endfor;
end;

-- The allocator presents one read a cycle, the walk ahead of the slot head reads.
function allocator_request(): AllocRead;
var request: AllocRead;
begin
  undefine request;
  request.kind := K_NONE;
  if state = S_HEADER & copy_at(walk_ptr) = COPIES & !walk_mirror & !header_requested then
    request.kind := K_ENTRY;
    request.slot := walk_ptr;
  elsif issue_ptr < fetch_ptr then
    if !slots[issue_ptr].ready & !slots[issue_ptr].in_flight then
      request.kind := K_HEAD;
      request.seq := issue_ptr;
      request.bucket := bucket_of(staged[issue_ptr]);
    endif;
  endif;
  return request;
end;

procedure ram_write();
begin
  switch write_stage.kind
    case W_HEADER:
      assert write_stage.slot >= published "published entry rewritten";
      heap[write_stage.slot].str := write_stage.str;
      heap[write_stage.slot].code := write_stage.slot;
      heap[write_stage.slot].next := write_stage.next;
      heap[write_stage.slot].fault := (write_stage.fault = F_HEADER | write_stage.fault = F_DATA)
                                      ? write_stage.fault : F_NONE;
      heap[write_stage.slot].header := true;
      heap[write_stage.slot].data := !long(write_stage.str);
    case W_DATA:
      assert write_stage.slot >= published "published entry rewritten";
      assert heap[write_stage.slot].header & heap[write_stage.slot].str = write_stage.str
        "data word written ahead of its header";
      heap[write_stage.slot].data := write_stage.index = SEGMENTS - 1;
    case W_HEAD:
      heads[write_stage.bucket] := write_stage.slot;
      published := write_stage.slot + 1;
    else
  endswitch;
end;

-- Copy words and header flops are written from the write stage at the end of the cycle.
procedure copy_write();
begin
  switch write_stage.kind
    case W_HEADER:
      copies[write_stage.copy].header.str := write_stage.str;
      copies[write_stage.copy].header.code := write_stage.slot;
      copies[write_stage.copy].header.next := write_stage.next;
      copies[write_stage.copy].header.fault :=
        (write_stage.fault = F_HEADER & !BUG_COPY_DROPS_FAULT) ? F_HEADER : F_NONE;
    case W_DATA:
      copies[write_stage.copy].words[write_stage.index].owner := write_stage.str;
      copies[write_stage.copy].words[write_stage.index].bad :=
        write_stage.fault = F_DATA & write_stage.index = 0 & !BUG_COPY_DROPS_FAULT;
    else
  endswitch;
end;

-- The mirror takes every heap write from the write stage, injected faults included.
procedure mirror_write();
var a: MirrorIndex;
begin
  if heap_written() then
    a := mirror_index(write_address(write_stage));
    undefine mirror[a];
    mirror[a].header := write_stage.kind = W_HEADER;
    mirror[a].slot := write_stage.slot;
    mirror[a].str := write_stage.str;
    if write_stage.kind = W_HEADER then
      mirror[a].next := write_stage.next;
      mirror[a].bad := write_stage.fault = F_HEADER;
    else
      mirror[a].index := write_stage.index;
      mirror[a].bad := write_stage.fault = F_DATA & write_stage.index = 0;
    endif;
  endif;
  undefine write_stage;
  write_stage.kind := W_NONE;
end;

-- ALLOCATOR

procedure push_write(var push: Write; w: Write);
begin
  assert push.kind = W_NONE "two writes in one cycle";
  push := w;
end;

procedure header_write(var push: Write; s: StrId; f: Fault);
var w: Write;
begin
  undefine w;
  w.kind := W_HEADER;
  w.slot := code_count;
  w.str := s;
  w.next := current_head;
  w.fault := f;
  w.copy := copy_fill;
  push_write(push, w);
end;

procedure data_write(var push: Write; s: StrId; i: Index; f: Fault);
var w: Write;
begin
  undefine w;
  w.kind := W_DATA;
  w.slot := code_count;
  w.index := i;
  w.str := s;
  w.fault := f;
  w.copy := copy_fill;
  push_write(push, w);
end;

procedure head_write(var push: Write; b: BucketId; p: Slot);
var w: Write;
begin
  undefine w;
  w.kind := W_HEAD;
  w.bucket := b;
  w.slot := p;
  push_write(push, w);
end;

procedure drop_copy();
begin
  cover "copy replaced" copies[copy_fill].valid | HEAP_SPARE = 0;
  if !BUG_COPY_KEPT then
    undefine copies[copy_fill].slot;
    copies[copy_fill].valid := false;
    for q: SeqId do
      if q >= commit_ptr & q < fetch_ptr then
        if slots[q].copy = copy_fill then slots[q].copy := COPIES; endif;
      endif;
    endfor;
  endif;
end;

procedure insert_commit(late: Write; used: SeqCount);
var s: StrId;
var b: BucketId;
begin
  s := staged[commit_ptr];
  b := bucket_of(s);
  -- One bucket cannot reach this, because the row after an insert walks the new entry first.
  cover "insert commits as the last head write is performed"
    write_stage.kind = W_HEAD | BUCKETS = 1;
  copies[copy_fill].valid := true;
  copies[copy_fill].slot := code_count;
  bypass.valid := true;
  bypass.bucket := b;
  bypass.head := code_count;
  if !BUG_NO_PATCH then
    for q: SeqId do
      if q > commit_ptr & q < used then
        if bucket_of(staged[q]) = b then
          if !slots[q].ready then cover "waiting slot patched by an insert" true; endif;
          slots[q].ready := true;
          slots[q].head := code_count;
          slots[q].copy := copy_fill;
        endif;
      endif;
    endfor;
  endif;
  if late.kind != W_NONE then
    pending_write := late;
  else
    undefine pending_write;
    pending_write.kind := W_HEAD;
    pending_write.bucket := b;
    pending_write.slot := code_count;
  endif;
  copy_fill := (copy_fill + 1) % COPIES;
  code_count := code_count + 1;
  bump := bump + entry_words(s);
  if bump > heap_top then heap_top := bump; endif;
  commit(O_INSERT, code_count - 1, insert_fault);
end;

procedure leave_entry(next: Ptr);
begin
  if next = stop_ptr | next = CODE_LIMIT then
    assert stop_ptr = CODE_LIMIT | next = stop_ptr "walk passed the lane's starting head";
    state := S_END;
  else
    walk_ptr := next;
    header_requested := false;
    state := S_HEADER;
  endif;
  walk_mirror := false;
end;

-- A copy word, or a mirror word of the entry being walked, read in this cycle.
procedure take_word(var c: Candidate; i: Index);
var m: MirrorWord;
begin
  undefine c;
  c.valid := true;
  c.last := i + 1 = SEGMENTS;
  c.foreign := false;
  if walk_mirror then
    assert !heap_written() "mirror read meets a heap write";
    m := mirror[mirror_index(base_of(walk_ptr) + 1 + i)];
    if mirror_word_of(m, walk_ptr, false, i) then
      c.word.owner := m.str;
      c.word.bad := m.bad;
    else
      c.foreign := true;
    endif;
  else
    c.word := copies[data_copy].words[i];
  endif;
end;

procedure allocator_cycle(f: Fault; request: AllocRead; accepted: boolean; response: AllocRead;
                          var push: Write);
var s: StrId;
var w: WindowEntry;
var head: Ptr;
var c: CopyRef;
var header: Word;
var available: boolean;
var from_copy: boolean;
var leave: boolean;
var next_candidate: Candidate;
var next_compare: Candidate;
var was_prefetched: boolean;
var emit_kind: OutcomeKind;
var emit_code: Slot;
var emit: boolean;
var insert_done: boolean;
var dropped: boolean;
var q: SeqId;
var p: Ptr;
var late: Write;
var used: SeqCount;
begin
  emit := false;
  used := fetch_ptr;
  undefine late;
  late.kind := W_NONE;
  insert_done := false;
  dropped := false;
  undefine emit_kind;
  undefine emit_code;
  was_prefetched := prefetched;
  prefetched := false;
  if commit_ptr < fetch_ptr then
    s := staged[commit_ptr];
    w := window[commit_ptr];
  endif;

  -- HEAD WRITE OF THE LAST INSERT
  if pending_write.kind != W_NONE then
    push_write(push, pending_write);
  endif;

  -- COMMIT STATE, from the registers at the start of the cycle
  switch state
    case S_IDLE:
      if front_ready() then
        head := front_head();
        assert head = ref_heads[bucket_of(s)] "slot head differs from the current head";
        current_head := head;
        stop_ptr := front_stop();
        if head = stop_ptr then
          if w.result = R_HIT then
            emit := true;
            emit_kind := O_HIT;
            emit_code := w.code;
          elsif fits(s) & long(s) then
            cover "insert started at the commit point" true;
            insert_fault := f;
            header_owed := true;
            staging_age := 1;
            dropped := true;
            state := S_INSERT;
          else
            state := S_END;
          endif;
        else
          walk_ptr := head;
          header_requested := false;
          state := S_HEADER;
          -- The header of the front head is read from the mirror at the commit point, and the
          -- read is dropped when the write stage holds a word at the same mirror index.
          if slots[commit_ptr].copy = COPIES & in_mirror(head) then
            if !mirror_clash(head) then
              walk_mirror := true;
              mirror_header_ready := false;
              mirror_header := mirror[mirror_index(base_of(head))];
            endif;
          endif;
          if slots[commit_ptr].copy != COPIES & long(s) then
            if settling() & !BUG_NO_SETTLE then
              cover "prefetch waits for a settling copy" true;
            else
              prefetched := true;
              data_copy := slots[commit_ptr].copy;
              undefine candidate;
              candidate.valid := true;
              candidate.last := SEGMENTS = 1;
              candidate.word := copies[data_copy].words[0];
              candidate.foreign := false;
            endif;
          endif;
        endif;
      endif;

    case S_HEADER:
      c := copy_at(walk_ptr);
      from_copy := c != COPIES;
      available := false;
      if from_copy then
        cover "header from a copy" true;
        header := copies[c].header;
        assert !isundefined(header.str) "copy header read before it is written";
        available := true;
      elsif walk_mirror then
        -- The header read at the commit point is registered here and checked a cycle later,
        -- while data word 0 is read.
        if mirror_header_ready then
          assert mirror_word_of(mirror_header, walk_ptr, true, 0) "mirror header is not the entry's header";
          header.str := mirror_header.str;
          header.code := mirror_header.slot;
          header.next := mirror_header.next;
          header.fault := mirror_header.bad ? F_HEADER : F_NONE;
          available := true;
        else
          mirror_header_ready := true;
          if long(s) then
            prefetched := true;
            take_word(candidate, 0);
          endif;
        endif;
      elsif header_requested then
        if response.kind = K_ENTRY then
          assert !isundefined(response.entry.str) "allocator entry read returned undefined data";
          assert response.entry.header & response.entry.data "allocator read an entry that is not written";
          header := response.entry;
          available := true;
        endif;
      elsif accepted then
        header_requested := true;
      endif;

      if available then
        if header.fault = F_HEADER then
          emit := true;
          emit_kind := O_ECC;
        elsif header_matches(s, header.str) | (from_copy & BUG_COPY_ANY_LENGTH) then
          if !long(s) then
            assert w.result != R_HIT "a newer entry equals a hit's string";
            emit := true;
            emit_kind := O_HIT;
            emit_code := header.code;
          elsif !from_copy & !walk_mirror then
            if header.fault = F_DATA then
              emit := true;
              emit_kind := O_ECC;
            elsif header.str = s then
              assert w.result != R_HIT "a newer entry equals a hit's string";
              emit := true;
              emit_kind := O_HIT;
              emit_code := header.code;
            else
              leave_entry(header.next);
            endif;
          else
            state := S_DATA;
            entry_next := header.next;
            entry_code := header.code;
            if was_prefetched then
              -- Word 0 came from the copy the slot named, word 1 is read from it in this cycle.
              cover "prefetched word used" true;
              compare := candidate;
              if SEGMENTS > 1 then
                take_word(candidate, 1);
                issue_count := 2;
              else
                undefine candidate;
                candidate.valid := false;
                issue_count := 1;
              endif;
            else
              undefine candidate;
              candidate.valid := false;
              undefine compare;
              compare.valid := false;
              issue_count := 0;
            endif;
            if from_copy then data_copy := c; else undefine data_copy; endif;
          endif;
        else
          leave_entry(header.next);
        endif;
      endif;
      if state != S_DATA then
        undefine data_copy;
        if was_prefetched then
          undefine candidate;
          candidate.valid := false;
        endif;
      endif;

    case S_DATA:
      leave := false;
      if compare.valid then
        assert !compare.foreign "mirror word is not the entry's word";
        assert !isundefined(compare.word.owner) "copy word read before it is written";
        if compare.word.bad then
          emit := true;
          emit_kind := O_ECC;
          leave := true;
        elsif !word_equal(s, compare) then
          leave := true;
          leave_entry(entry_next);
        elsif compare.last then
          assert w.result != R_HIT "a newer entry equals a hit's string";
          emit := true;
          emit_kind := O_HIT;
          emit_code := entry_code;
          leave := true;
        endif;
      endif;
      undefine next_candidate;
      next_candidate.valid := false;
      if !leave & issue_count != SEGMENTS then
        take_word(next_candidate, issue_count);
        issue_count := issue_count + 1;
      endif;
      undefine next_compare;
      next_compare.valid := false;
      if !leave & candidate.valid then next_compare := candidate; endif;
      candidate := next_candidate;
      compare := next_compare;
      if leave then
        undefine issue_count;
        undefine entry_next;
        undefine entry_code;
        undefine data_copy;
      endif;

    case S_END:
      if w.result = R_HIT then
        emit := true;
        emit_kind := O_HIT;
        emit_code := w.code;
      elsif !fits(s) then
        sealed := true;
        emit := true;
        emit_kind := O_FULL;
      else
        cover "insert after a walk" true;
        insert_fault := f;
        header_write(push, s, f);
        dropped := true;
        if long(s) then
          staging_age := 1;
          state := S_INSERT;
        else
          insert_done := true;
        endif;
      endif;

    case S_INSERT:
      if header_owed then
        header_write(push, s, insert_fault);
        header_owed := false;
      endif;
      if staging_age >= 2 then
        if insert_fault = F_STAGING & staging_age = SEGMENTS + 1 then
          emit := true;
          emit_kind := O_ECC;
        elsif BUG_HEAD_FIRST & staging_age = SEGMENTS + 1 then
          head_write(push, bucket_of(s), code_count);
          data_write(late, s, SEGMENTS - 1, insert_fault);
          insert_done := true;
        else
          data_write(push, s, staging_age - 2, insert_fault);
          if staging_age = SEGMENTS + 1 then insert_done := true; endif;
        endif;
      endif;
      if !emit & !insert_done then staging_age := staging_age + 1; endif;
  endswitch;

  -- SLOT HEAD READS
  if accepted & request.kind = K_HEAD then
    q := request.seq;
    slots[q].in_flight := true;
    if !BUG_BYPASS_AT_RETURN & bypass.valid & bypass.bucket = request.bucket then
      cover "head read from the bypass" true;
      slots[q].ready := true;
      slots[q].head := bypass.head;
      slots[q].copy := copy_at(bypass.head);
    endif;
  endif;
  if response.kind = K_HEAD then
    q := response.seq;
    if q >= commit_ptr then
      slots[q].in_flight := false;
      if !slots[q].ready | BUG_RESPONSE_OVER_PATCH then
        assert !isundefined(response.ptr) "allocator head read returned undefined data";
        p := response.ptr;
        if BUG_BYPASS_AT_RETURN & bypass.valid & bypass.bucket = response.bucket then
          p := bypass.head;
        endif;
        slots[q].ready := true;
        slots[q].head := p;
        slots[q].copy := copy_at(p);
      endif;
    endif;
  endif;

  -- FETCH
  if fetch_ptr < 2 * ROWS then
    if window[fetch_ptr].result != R_NONE then
      slots[fetch_ptr].ready := false;
      slots[fetch_ptr].in_flight := false;
      undefine slots[fetch_ptr].head;
      slots[fetch_ptr].copy := COPIES;
      fetch_ptr := fetch_ptr + 1;
    endif;
  endif;

  -- ISSUE POINTER
  if issue_ptr < fetch_ptr then
    if slots[issue_ptr].ready | slots[issue_ptr].in_flight then
      issue_ptr := issue_ptr + 1;
    endif;
  endif;

  -- COPIES AND BYPASS
  if dropped then drop_copy(); endif;
  if write_stage.kind = W_HEAD then
    undefine bypass;
    bypass.valid := false;
  endif;
  undefine pending_write;
  pending_write.kind := W_NONE;

  -- COMMIT
  if insert_done then
    insert_commit(late, used);
  elsif emit then
    if state = S_INSERT then
      commit(emit_kind, emit_code, F_STAGING);
    else
      commit(emit_kind, emit_code, F_NONE);
    endif;
  endif;
  if BUG_BYPASS_CLEAR_WINS & write_stage.kind = W_HEAD then
    undefine bypass;
    bypass.valid := false;
  endif;
end;

-- LANES

procedure report(l: LaneId; result: ResultKind; code: Slot);
var q: SeqId;
begin
  q := lanes[l].seq;
  assert q >= commit_ptr & window[q].result = R_NONE "result for a seq not in the window";
  window[q].result := result;
  if result = R_HIT then window[q].code := code; endif;
  if result != R_MARKED then window[q].start := lanes[l].start; endif;
  undefine lanes[l];
  lanes[l].state := L_IDLE;
end;

procedure lane_cycle(l: LaneId; go: boolean);
var e: Word;
begin
  switch lanes[l].state
    case L_ISSUE:
      if go then
        if lanes[l].started then
          issue_entry_read(l, lanes[l].ptr);
        else
          issue_head_read(l, bucket_of(lanes[l].str));
        endif;
        lanes[l].state := L_WAIT;
      endif;

    case L_WAIT:
      if delivered(l) then
        if reads[l].kind = K_HEAD then
          assert !isundefined(reads[l].ptr) "lane head read returned undefined data";
          lanes[l].started := true;
          lanes[l].start := reads[l].ptr;
          retire_read(l);
          if lanes[l].start = CODE_LIMIT then
            report(l, R_MISS, 0);
          else
            lanes[l].ptr := lanes[l].start;
            lanes[l].state := L_ISSUE;
          endif;
        else
          assert !isundefined(reads[l].entry.str) "lane entry read returned undefined data";
          assert reads[l].entry.header & reads[l].entry.data "lane read an entry that is not written";
          e := reads[l].entry;
          retire_read(l);
          switch entry_step(lanes[l].str, e)
            case R_MARKED:
              report(l, R_MARKED, 0);
            case R_HIT:
              report(l, R_HIT, lanes[l].ptr);
            else
              if e.next = CODE_LIMIT then
                report(l, R_MISS, 0);
              else
                lanes[l].ptr := e.next;
                lanes[l].state := L_ISSUE;
              endif;
          endswitch;
        endif;
      endif;

    else
  endswitch;
end;

-- DISPATCH

function chosen(go: 0..3; l: LaneId): boolean;
var bits: 0..3;
begin
  bits := go;
  for i: LaneId do
    if i = l then return bits % 2 = 1; endif;
    bits := bits / 2;
  endfor;
  return false;
end;

function idle_lane(): 0..LANES;
begin
  for l: LaneId do
    if lanes[l].state = L_IDLE then return l; endif;
  endfor;
  return LANES;
end;

function can_dispatch(port: PortId): boolean;
begin
  return idle_lane() != LANES & next_row[port] < ROWS
         & seq_of(port, next_row[port]) < commit_ptr + WINDOW;
end;

procedure dispatch(port: PortId; s: StrId);
var l: LaneId;
var q: SeqId;
begin
  l := idle_lane();
  q := seq_of(port, next_row[port]);
  next_row[port] := next_row[port] + 1;
  staged[q] := s;
  lanes[l].state := L_ISSUE;
  lanes[l].seq := q;
  lanes[l].str := s;
  lanes[l].started := false;
end;

function lane_waiting(l: LaneId): boolean;
begin
  return lanes[l].state = L_ISSUE;
end;

-- INITIAL STATE

startstate "empty dictionary"
begin
  for p: PortId do next_row[p] := 0; endfor;
  undefine staged;
  fault_used := false;

  for l: LaneId do
    undefine lanes[l];
    lanes[l].state := L_IDLE;
  endfor;
  for r: Requester do retire_read(r); endfor;

  for b: BucketId do
    heads[b] := CODE_LIMIT;
    ref_heads[b] := CODE_LIMIT;
  endfor;
  for i: Slot do
    undefine heap[i];
    heap[i].header := false;
    heap[i].data := false;
    undefine ref_heap[i];
    ref_heap[i].header := false;
    ref_heap[i].data := false;
  endfor;
  published := 0;
  undefine write_stage;
  write_stage.kind := W_NONE;
  for k: Stage do
    undefine alloc_pipe[k];
    alloc_pipe[k].kind := K_NONE;
  endfor;

  commit_ptr := 0;
  committed := false;
  fetch_ptr := 0;
  issue_ptr := 0;
  for q: SeqId do
    undefine window[q];
    window[q].result := R_NONE;
  endfor;
  undefine slots;

  state := S_IDLE;
  undefine current_head;
  undefine stop_ptr;
  undefine walk_ptr;
  undefine header_requested;
  prefetched := false;
  undefine data_copy;
  undefine entry_next;
  undefine entry_code;
  undefine issue_count;
  undefine candidate;
  candidate.valid := false;
  undefine compare;
  compare.valid := false;
  header_owed := false;
  undefine staging_age;
  undefine insert_fault;
  undefine pending_write;
  pending_write.kind := W_NONE;
  undefine bypass;
  bypass.valid := false;
  undefine copies;
  for c: CopyId do copies[c].valid := false; endfor;
  copy_fill := 0;
  undefine mirror;
  heap_top := 0;
  walk_mirror := false;
  undefine mirror_header_ready;
  undefine mirror_header;
  code_count := 0;
  bump := 0;
  sealed := false;

  ref_count := 0;
  ref_bump := 0;
  ref_sealed := false;
end;

-- ONE CYCLE
-- The choices of a cycle: whether and what the dispatcher loads, which waiting lanes have their
-- read accepted, and the fault of an insert that starts in this cycle.

ruleset port: 0..2; s: StrId; go: 0..3; f: Fault do
  rule "clock"
    (port = 2 ? s = 1 : can_dispatch(port))
    & forall l: LaneId do chosen(go, l) -> lane_waiting(l) endforall
    & (f = F_NONE
       | (insert_starts() & !fault_used
          & (f = F_HEADER & HEAP_FAULTS
             | f = F_DATA & HEAP_FAULTS & long(staged[commit_ptr])
             | f = F_STAGING & STAGING_FAULTS & long(staged[commit_ptr]))))
  ==>
  var request: AllocRead;
  var response: AllocRead;
  var accepted: boolean;
  var collide: boolean;
  var push: Write;
  begin
    if f != F_NONE then fault_used := true; endif;
    committed := false;

    -- MEMORY
    request := allocator_request();
    lane_reads();
    accepted := false;
    if request.kind != K_NONE then
      if request.kind = K_HEAD then
        collide := head_collides(request.bucket);
      else
        collide := entry_collides(request.slot);
      endif;
      if collide & !BUG_NO_HOLD_BACK then
        cover "allocator read held back" true;
      else
        accepted := true;
        if collide then
          undefine request.ptr;
          undefine request.entry;
        elsif request.kind = K_HEAD then
          request.ptr := heads[request.bucket];
        else
          request.entry := heap[request.slot];
        endif;
      endif;
    endif;
    response := alloc_pipe[LATENCY];
    for k: Stage do
      if LATENCY + 1 - k > 1 then
        alloc_pipe[LATENCY + 1 - k] := alloc_pipe[LATENCY - k];
      endif;
    endfor;
    if accepted then
      alloc_pipe[1] := request;
    else
      undefine alloc_pipe[1];
      alloc_pipe[1].kind := K_NONE;
    endif;
    ram_write();

    -- ALLOCATOR
    undefine push;
    push.kind := W_NONE;
    allocator_cycle(f, request, accepted, response, push);
    copy_write();
    mirror_write();

    -- LANES
    for l: LaneId do
      lane_cycle(l, chosen(go, l));
    endfor;

    write_stage := push;
    if port != 2 then dispatch(port, s); endif;
  end;
endruleset;

-- PROPERTIES

invariant "one entry per string"
  forall i: Slot do forall j: Slot do
    (i != j & i < code_count & j < code_count & heap[i].header & heap[j].header)
      -> heap[i].str != heap[j].str
  endforall endforall;

invariant "published heads point at written entries"
  forall b: BucketId do
    heads[b] != CODE_LIMIT -> (heap[heads[b]].header & heap[heads[b]].data)
  endforall;

invariant "memory equals the reference when no write is in flight"
  (write_stage.kind = W_NONE & pending_write.kind = W_NONE & state != S_INSERT) ->
    (forall b: BucketId do heads[b] = ref_heads[b] endforall
     & forall i: Slot do
         i < ref_count ->
           (heap[i].header & heap[i].data
            & heap[i].str = ref_heap[i].str
            & heap[i].code = ref_heap[i].code
            & heap[i].next = ref_heap[i].next
            & heap[i].fault = ref_heap[i].fault)
       endforall);

invariant "mirror holds every entry in its range when no write is in flight"
  (write_stage.kind = W_NONE & pending_write.kind = W_NONE & state != S_INSERT) ->
    forall i: Slot do
      (i < code_count & in_range(i)) -> mirror_holds(i)
    endforall;

invariant "codes count up in commit order"
  code_count = ref_count & sealed = ref_sealed;

-- A commit must stay reachable from every state. With four rows this is the same as every row
-- committing, and the liveness pass needs only as many sweeps as the longest wait for a commit.
liveness "every row commits"
  committed | commit_ptr = 2 * ROWS;
