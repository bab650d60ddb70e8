-- Lane read-modify-write pipeline and pending-write window, one rule per clk cycle.
--
-- Stages as in the RTL: L (window lookup at the update queue head), R (SRAM read
-- on the macro inputs), D (read data at dout), C (compute from the read-data
-- register into the write flops), W (SRAM write on the macro inputs). One pass
-- token per stage for the whole lane. The read-out port competes for the SRAM
-- of its bank. Ghost state follows every soft value through the pipeline and
-- checks each SRAM write against the sequential reference.
--
-- The lookup reads hit flags that were registered when the head was loaded,
-- and the merged entry goes to a merge register first, which writes the entry
-- at the next edge. Until then the lookup and the compute stage take the entry
-- from the merge register, and the stale entry behind it is left undefined, so
-- that any read of it is an error.

const
  WORDS: 2;            -- both words in one bank, so every access collides
  SLOTS: 2;
  BANKS: 1;
  DEPTH: 2;            -- window entries; run.sh also checks 1, which forces replacement
  QUEUE: 1;            -- update queue in front of the lookup
  UPDATES: 3;          -- updates offered in one run
  READS: 1;            -- read-out requests offered in one run
  WAIT_LIMIT: 6;       -- cycles the queue head may wait

type
  word_t: 0..WORDS-1;
  slot_t: 0..SLOTS-1;
  bank_t: 0..BANKS-1;
  entry_t: 0..DEPTH-1;
  soft_t: -7..7;
  wide_t: -14..14;
  count_t: 0..UPDATES;
  value_t: 0..1;
  kind_t: enum { NONE, ADD, OVER };
  op_t: enum { IDLE, READ, WRITE };
  readout_t: enum { RO_NONE, RO_WAIT, RO_ISSUED, RO_DOUT, RO_RDR };

  update_t: record
    word: word_t;
    kind: array [slot_t] of kind_t;
    value: soft_t;
    index: array [slot_t] of count_t;      -- ghost: place in the soft value's sequence
  end;

  entry_rec: record
    valid: boolean;
    word: word_t;
    data: array [slot_t] of soft_t;
    known: array [slot_t] of boolean;
    pend: array [slot_t] of boolean;
    incl: array [slot_t] of count_t;       -- ghost: updates folded into data
  end;

  token_t: record
    valid: boolean;
    entry: entry_t;
    bank: bank_t;
    read: boolean;
  end;

  merge_t: record
    valid: boolean;
    entry: entry_t;
    compute: boolean;                      -- the pass of the entry is in C
    content: entry_rec;
  end;

  sram_in_t: record
    op: op_t;
    word: word_t;
    readout: boolean;
    data: array [slot_t] of soft_t;
    mask: array [slot_t] of boolean;
    incl: array [slot_t] of count_t;
  end;

  word_value_t: record
    valid: boolean;
    word: word_t;
    readout: boolean;
    data: array [slot_t] of soft_t;
    incl: array [slot_t] of count_t;
  end;

  cell_t: record
    data: soft_t;
    incl: count_t;
  end;

var
  queue: array [0..QUEUE-1] of update_t;
  queued: 0..QUEUE;
  window: array [entry_t] of entry_rec;
  merge: merge_t;
  entry_hit: array [entry_t] of boolean;
  merge_hit: boolean;
  victim_ptr: entry_t;
  stage_r: token_t;
  stage_d: token_t;
  stage_c: token_t;
  sram_in: array [bank_t] of sram_in_t;
  dout: array [bank_t] of word_value_t;
  rdr: array [bank_t] of word_value_t;
  mem: array [word_t] of array [slot_t] of cell_t;
  readout_state: readout_t;
  readout_word: word_t;
  readout_floor: array [slot_t] of count_t;
  readout_first: boolean;
  sent: 0..UPDATES;
  reads_sent: 0..READS;
  waited: 0..WAIT_LIMIT;
  ref_count: array [word_t] of array [slot_t] of count_t;
  ref_hist: array [word_t] of array [slot_t] of array [count_t] of soft_t;

function sat(a: wide_t): soft_t;
begin
  if a > 7 then
    return 7;
  elsif a < -7 then
    return -7;
  else
    return a;
  endif;
end;

function bank_of(w: word_t): bank_t;
begin
  return w % BANKS;
end;

function value_of(v: value_t): soft_t;
begin
  if v = 0 then
    return -7;
  else
    return 7;
  endif;
end;

function busy(e: entry_t): boolean;
begin
  return (stage_r.valid & stage_r.entry = e)
       | (stage_d.valid & stage_d.entry = e)
       | (stage_c.valid & stage_c.entry = e);
end;

procedure clear_entry(var x: entry_rec);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_token(var x: token_t);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_merge(var x: merge_t);
begin
  undefine x;
  x.valid := false;
end;

-- The entry as the lookup must see it: the merge register while it holds the
-- entry, else the entry register
procedure effective(e: entry_t; var x: entry_rec);
begin
  if merge.valid & merge.entry = e then
    x := merge.content;
  else
    x := window[e];
  endif;
end;

function holds(e: entry_t; w: word_t): boolean;
var x: entry_rec;
begin
  effective(e, x);
  return x.valid & x.word = w;
end;

procedure clear_sram_in(var x: sram_in_t);
begin
  undefine x;
  x.op := IDLE;
end;

procedure clear_word_value(var x: word_value_t);
begin
  undefine x;
  x.valid := false;
end;

-- Macro write with the ghost checks of data and order
procedure sram_write(b: bank_t);
var w: word_t;
begin
  w := sram_in[b].word;
  assert bank_of(w) = b "write to a word of another bank";
  for s: slot_t do
    if sram_in[b].mask[s] then
      assert sram_in[b].incl[s] >= mem[w][s].incl "write goes back in the sequence of its soft value";
      assert sram_in[b].data[s] = ref_hist[w][s][sram_in[b].incl[s]] "written value differs from the sequential reference";
      mem[w][s].data := sram_in[b].data[s];
      mem[w][s].incl := sram_in[b].incl[s];
    endif;
  endfor;
end;

startstate "empty"
begin
  undefine queue;
  queued := 0;
  for e: entry_t do
    clear_entry(window[e]);
  endfor;
  clear_merge(merge);
  undefine entry_hit;
  undefine merge_hit;
  victim_ptr := 0;
  clear_token(stage_r);
  clear_token(stage_d);
  clear_token(stage_c);
  for b: bank_t do
    clear_sram_in(sram_in[b]);
    clear_word_value(dout[b]);
    clear_word_value(rdr[b]);
  endfor;
  undefine ref_hist;
  for w: word_t do
    for s: slot_t do
      mem[w][s].data := 0;
      mem[w][s].incl := 0;
      ref_count[w][s] := 0;
      ref_hist[w][s][0] := 0;
    endfor;
  endfor;
  -- word 0 starts from stored values at the rails
  mem[0][0].data := 7;
  ref_hist[0][0][0] := 7;
  mem[0][1].data := -7;
  ref_hist[0][1][0] := -7;
  readout_state := RO_NONE;
  undefine readout_word;
  undefine readout_floor;
  readout_first := true;
  sent := 0;
  reads_sent := 0;
  waited := 0;
end;

ruleset send: boolean; uw: word_t; k0: kind_t; k1: kind_t; uv: value_t;
        rsend: boolean; rw: word_t do
rule "clock"
  (send | (uw = 0 & k0 = NONE & k1 = NONE & uv = 0))
  & (!send | sent < UPDATES)
  & (rsend | rw = 0)
  & (!rsend | (readout_state = RO_NONE & reads_sent < READS))
==>
var
  c_out: array [slot_t] of soft_t;
  c_incl: array [slot_t] of count_t;
  c_mask: array [slot_t] of boolean;
  c_entry: entry_rec;
  head: update_t;
  hit: boolean;
  hit_entry: entry_t;
  target: entry_t;
  found: boolean;
  take: boolean;
  new_pass: boolean;
  need_read: boolean;
  stall: boolean;
  in_c: boolean;
  open_pass: boolean;
  open_read: boolean;
  any_slot: boolean;
  write_next: array [bank_t] of boolean;
  read_bank: bank_t;
  readout_go: boolean;
  readout_bank: bank_t;
  next_in: array [bank_t] of sram_in_t;
  new_r: token_t;
  merged: entry_rec;
  read_free: boolean;
  loaded: boolean;
  next_word: word_t;
  next_hit: array [entry_t] of boolean;
  arrival: update_t;
  e: entry_t;
  n: count_t;
begin
  for b: bank_t do
    clear_sram_in(next_in[b]);
    write_next[b] := false;
  endfor;

  -- C: compute from the read-data register into the write flops
  if stage_c.valid then
    if merge.valid & merge.compute then
      assert merge.entry = stage_c.entry "merge bypass into the compute stage of another entry";
      c_entry := merge.content;
    else
      assert !(merge.valid & merge.entry = stage_c.entry) "compute reads the entry under the merge register";
      c_entry := window[stage_c.entry];
    endif;
    assert c_entry.valid "compute on a free window entry";
    assert bank_of(c_entry.word) = stage_c.bank "pass on the wrong bank";
    for s: slot_t do
      if c_entry.known[s] then
        c_out[s] := c_entry.data[s];
        c_incl[s] := c_entry.incl[s];
        c_mask[s] := true;
      elsif c_entry.pend[s] then
        assert stage_c.read "pending add without a read";
        assert rdr[stage_c.bank].valid & !rdr[stage_c.bank].readout "no read data for a pending add";
        assert rdr[stage_c.bank].word = c_entry.word "read data belongs to another word";
        assert rdr[stage_c.bank].incl[s] + 1 = c_entry.incl[s] "pending add does not follow the value read";
        c_out[s] := sat(rdr[stage_c.bank].data[s] + c_entry.data[s]);
        c_incl[s] := c_entry.incl[s];
        c_mask[s] := true;
      elsif stage_c.read then
        assert rdr[stage_c.bank].valid & !rdr[stage_c.bank].readout "no read data for a read pass";
        assert rdr[stage_c.bank].word = c_entry.word "read data belongs to another word";
        c_out[s] := rdr[stage_c.bank].data[s];
        c_incl[s] := rdr[stage_c.bank].incl[s];
        c_mask[s] := true;
      else
        undefine c_out[s];
        undefine c_incl[s];
        c_mask[s] := false;
      endif;
    endfor;
    next_in[stage_c.bank].op := WRITE;
    next_in[stage_c.bank].word := c_entry.word;
    next_in[stage_c.bank].readout := false;
    for s: slot_t do
      next_in[stage_c.bank].mask[s] := c_mask[s];
      if c_mask[s] then
        next_in[stage_c.bank].data[s] := c_out[s];
        next_in[stage_c.bank].incl[s] := c_incl[s];
      endif;
    endfor;
    write_next[stage_c.bank] := true;
    if stage_c.read then
      for s: slot_t do
        c_entry.data[s] := c_out[s];
        c_entry.incl[s] := c_incl[s];
        c_entry.known[s] := true;
        c_entry.pend[s] := false;
      endfor;
    endif;
  endif;

  -- L: window lookup for the queue head
  take := false;
  new_pass := false;
  need_read := false;
  stall := false;
  hit := false;
  found := false;
  undefine target;
  undefine hit_entry;
  undefine read_bank;
  undefine merged;
  clear_token(new_r);
  if queued > 0 then
    head := queue[0];
    any_slot := false;
    for s: slot_t do
      if head.kind[s] != NONE then
        any_slot := true;
      endif;
    endfor;
    -- the flags were registered with the head; they must agree with the window
    for i: entry_t do
      assert entry_hit[i] = holds(i, head.word) "hit flag differs from the window";
      if entry_hit[i] then
        assert !hit "two window entries hold one word";
        hit := true;
        hit_entry := i;
      endif;
    endfor;
    assert merge_hit = (merge.valid & hit & merge.entry = hit_entry) "merge hit flag differs from the merge register";
    if !any_slot then
      take := true;
    elsif hit then
      if merge_hit then
        merged := merge.content;
      else
        merged := window[hit_entry];
      endif;
      target := hit_entry;
      in_c := stage_c.valid & stage_c.entry = hit_entry;
      open_pass := (stage_r.valid & stage_r.entry = hit_entry) | (stage_d.valid & stage_d.entry = hit_entry);
      open_read := (stage_r.valid & stage_r.entry = hit_entry & stage_r.read)
                 | (stage_d.valid & stage_d.entry = hit_entry & stage_d.read);
      for s: slot_t do
        if head.kind[s] = ADD & merged.pend[s] then
          stall := true;
        endif;
        if head.kind[s] = ADD & !merged.known[s] & !merged.pend[s] then
          need_read := true;
        endif;
      endfor;
      if in_c then
        stall := true;
      endif;
      if open_pass & need_read & !open_read then
        stall := true;
      endif;
      if !stall then
        take := true;
        new_pass := !open_pass;
      endif;
    else
      -- replacement: first entry at or after the pointer that no pass holds
      for k: 0..DEPTH-1 do
        e := (victim_ptr + k) % DEPTH;
        if !found & !busy(e) then
          found := true;
          target := e;
        endif;
      endfor;
      if found then
        clear_entry(merged);
        merged.valid := true;
        merged.word := head.word;
        for s: slot_t do
          merged.known[s] := false;
          merged.pend[s] := false;
          if head.kind[s] = ADD then
            need_read := true;
          endif;
        endfor;
        take := true;
        new_pass := true;
      else
        stall := true;
      endif;
    endif;
  endif;

  -- SRAM port: the pass write first, then the read-out and the pass read. The
  -- two take turns whenever the queue head is on the read-out's bank, whether
  -- or not the head reads. Neither the turn nor read_free depends on the
  -- lookup; the lookup only uses read_free.
  readout_go := false;
  if readout_state = RO_WAIT then
    readout_bank := bank_of(readout_word);
    readout_go := !write_next[readout_bank];
    if readout_go & queued > 0 then
      if bank_of(queue[0].word) = readout_bank then
        if !readout_first then
          readout_go := false;
        endif;
        readout_first := !readout_first;
      endif;
    endif;
  endif;
  read_free := false;
  if queued > 0 then
    read_bank := bank_of(queue[0].word);
    read_free := !write_next[read_bank] & !(readout_go & readout_bank = read_bank);
  endif;
  if take & new_pass & need_read & !read_free then
    take := false;
    stall := true;
  endif;

  if readout_go then
    next_in[readout_bank].op := READ;
    next_in[readout_bank].word := readout_word;
    next_in[readout_bank].readout := true;
  endif;

  -- L: merge into the entry
  if take & any_slot then
    for s: slot_t do
      switch head.kind[s]
        case OVER:
          merged.data[s] := head.value;
          merged.known[s] := true;
          merged.pend[s] := false;
          merged.incl[s] := head.index[s];
        case ADD:
          if merged.known[s] then
            assert merged.incl[s] + 1 = head.index[s] "add onto a value that misses an update";
            merged.data[s] := sat(merged.data[s] + head.value);
            merged.incl[s] := head.index[s];
          else
            merged.data[s] := head.value;
            merged.pend[s] := true;
            merged.incl[s] := head.index[s];
          endif;
      else
      endswitch;
    endfor;
    if new_pass then
      new_r.valid := true;
      new_r.entry := target;
      new_r.bank := bank_of(head.word);
      new_r.read := need_read;
      if need_read then
        assert next_in[new_r.bank].op = IDLE "two accesses to one bank in one cycle";
        next_in[new_r.bank].op := READ;
        next_in[new_r.bank].word := head.word;
        next_in[new_r.bank].readout := false;
      endif;
      if !hit then
        victim_ptr := (target + 1) % DEPTH;
      endif;
    endif;
  endif;

  -- clock edge: SRAM macros and read-data registers
  for b: bank_t do
    rdr[b] := dout[b];
    switch sram_in[b].op
      case READ:
        dout[b].valid := true;
        dout[b].word := sram_in[b].word;
        dout[b].readout := sram_in[b].readout;
        for s: slot_t do
          dout[b].data[s] := mem[sram_in[b].word][s].data;
          dout[b].incl[s] := mem[sram_in[b].word][s].incl;
        endfor;
      case WRITE:
        sram_write(b);
        clear_word_value(dout[b]);
      else
        clear_word_value(dout[b]);
    endswitch;
    sram_in[b] := next_in[b];
  endfor;

  -- read-out response from the read-data register
  if readout_state = RO_RDR then
    for b: bank_t do
      if rdr[b].valid & rdr[b].readout then
        for s: slot_t do
          assert rdr[b].incl[s] >= readout_floor[s] "read-out misses an update finished before its request";
        endfor;
      endif;
    endfor;
    readout_state := RO_NONE;
    undefine readout_word;
    undefine readout_floor;
  elsif readout_state = RO_DOUT then
    readout_state := RO_RDR;
  elsif readout_state = RO_ISSUED then
    readout_state := RO_DOUT;
  elsif readout_go then
    readout_state := RO_ISSUED;
  endif;

  -- hit flags of the next queue head, taken in the cycle that loads it
  loaded := false;
  undefine next_word;
  if take then
    if queued > 1 then
      loaded := true;
      next_word := queue[1].word;
    elsif send then
      loaded := true;
      next_word := uw;
    endif;
  elsif queued = 0 & send then
    loaded := true;
    next_word := uw;
  endif;
  if loaded then
    for i: entry_t do
      if take & any_slot & target = i then
        next_hit[i] := head.word = next_word;
      elsif merge.valid & merge.entry = i then
        next_hit[i] := merge.content.word = next_word;
      else
        next_hit[i] := window[i].valid & window[i].word = next_word;
      endif;
    endfor;
    entry_hit := next_hit;
    merge_hit := take & any_slot & head.word = next_word;
  elsif queued > 0 & !take then
    merge_hit := false;
  else
    undefine entry_hit;
    undefine merge_hit;
  endif;

  -- window: the merge register writes its entry; a reading pass in C writes
  -- its result, which already holds that merge when both are on one entry
  if merge.valid then
    window[merge.entry] := merge.content;
  endif;
  if stage_c.valid & stage_c.read then
    window[stage_c.entry] := c_entry;
  endif;
  if take & any_slot then
    merge.valid := true;
    merge.entry := target;
    merge.compute := stage_d.valid & stage_d.entry = target;
    merge.content := merged;
    undefine window[target];
  else
    clear_merge(merge);
  endif;
  stage_c := stage_d;
  stage_d := stage_r;
  stage_r := new_r;

  -- update queue
  if take then
    for i: 0..QUEUE-1 do
      if i < QUEUE - 1 then
        queue[i] := queue[i + 1];
      endif;
    endfor;
    undefine queue[QUEUE - 1];
    queued := queued - 1;
    waited := 0;
  elsif queued > 0 then
    assert waited < WAIT_LIMIT "queue head waits without end";
    waited := waited + 1;
  endif;

  -- an update that finds the queue full is held by the sender
  if send & queued < QUEUE then
    arrival.word := uw;
    arrival.kind[0] := k0;
    arrival.kind[1] := k1;
    arrival.value := value_of(uv);
    for s: slot_t do
      if arrival.kind[s] = NONE then
        undefine arrival.index[s];
      else
        n := ref_count[uw][s];
        ref_count[uw][s] := n + 1;
        arrival.index[s] := n + 1;
        if arrival.kind[s] = OVER then
          ref_hist[uw][s][n + 1] := arrival.value;
        else
          ref_hist[uw][s][n + 1] := sat(ref_hist[uw][s][n] + arrival.value);
        endif;
      endif;
    endfor;
    queue[queued] := arrival;
    queued := queued + 1;
    sent := sent + 1;
  endif;

  if rsend then
    readout_state := RO_WAIT;
    readout_word := rw;
    for s: slot_t do
      readout_floor[s] := mem[rw][s].incl;
    endfor;
    reads_sent := reads_sent + 1;
  endif;
end;
end;

invariant "one entry a word"
  forall i: entry_t do forall j: entry_t do forall w: word_t do
    (i != j & holds(i, w)) -> !holds(j, w)
  endforall endforall endforall;

invariant "pending adds only under a read pass"
  forall i: entry_t do
    (merge.valid & merge.entry = i
       & exists s: slot_t do merge.content.pend[s] endexists)
    | (!(merge.valid & merge.entry = i) & window[i].valid
       & exists s: slot_t do window[i].pend[s] endexists)
    -> ((stage_r.valid & stage_r.entry = i & stage_r.read)
      | (stage_d.valid & stage_d.entry = i & stage_d.read)
      | (stage_c.valid & stage_c.entry = i & stage_c.read))
  endforall;

invariant "merge register's entry held by a pass"
  merge.valid
  -> ((stage_r.valid & stage_r.entry = merge.entry)
    | (stage_d.valid & stage_d.entry = merge.entry)
    | (stage_c.valid & stage_c.entry = merge.entry));

invariant "one pass of an entry before its write"
  forall i: entry_t do
    ((stage_r.valid & stage_r.entry = i) ? 1 : 0)
    + ((stage_d.valid & stage_d.entry = i) ? 1 : 0)
    + ((stage_c.valid & stage_c.entry = i) ? 1 : 0) <= 1
  endforall;

invariant "idle lane holds the reference"
  (queued = 0 & !stage_r.valid & !stage_d.valid & !stage_c.valid
   & forall b: bank_t do sram_in[b].op = IDLE | sram_in[b].readout endforall)
  -> forall w: word_t do forall s: slot_t do
       mem[w][s].incl = ref_count[w][s] & mem[w][s].data = ref_hist[w][s][ref_count[w][s]]
     endforall endforall;

