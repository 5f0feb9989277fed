const
  FIRST_INPUT : 1;                     -- input i writes in phase i mod 4
  LAST_INPUT : 2;
  FIRST_OUTPUT : 1;                    -- output o reads its timestamps in phase o
  LAST_OUTPUT : 2;
  NONE : 0;                            -- no output, below FIRST_OUTPUT
  DEPTH : 2;
  STAMPS : 2;                          -- enqueue stamps wrap at this count
  GARBAGE : STAMPS;                    -- read of a word written on the same edge

  -- Edges are counted in half cycles from the rising edge that starts the
  -- cycle. The timestamp macro writes on the falling edge, and the read
  -- address is sampled on the rising edge that ends the cycle.
  TIMESTAMP_WRITE_EDGE : 1;
  TIMESTAMP_READ_EDGE : 2;

type
  phase_t : 0..3;
  input_t : FIRST_INPUT..LAST_INPUT;
  output_t : FIRST_OUTPUT..LAST_OUTPUT;
  choice_t : NONE..LAST_OUTPUT;
  slot_t : 0..DEPTH - 1;
  count_t : 0..DEPTH;
  stamp_t : 0..STAMPS - 1;
  age_t : 0..GARBAGE;
  bank_column_t : FIRST_INPUT / 2..LAST_INPUT / 2;
  bank_row_t : FIRST_OUTPUT / 2..LAST_OUTPUT / 2;

  cell_t : record
    stamp : stamp_t;
    ahead : 0..DEPTH - 1;              -- cells in front of it, undefined once granted
  end;

  queue_t : record
    count : count_t;
    head : slot_t;
    head_age : age_t;                  -- undefined while empty or waiting for the read
    slots : array [slot_t] of cell_t;  -- bank contents, undefined once read
  end;

  loop_t : record
    eligible : array [input_t] of boolean;  -- from stage A to the grant
    granted : input_t;                 -- from the grant to the bank read
    bank_slot : slot_t;
    bank_stamp : stamp_t;
    read_input : input_t;              -- from the grant to the head age load
    read_slot : slot_t;
    load : boolean;
    read_data : age_t;
    returning : input_t;               -- credit of the last grant
    egress_credit : 0..1;
  end;

var
  cycle_phase : phase_t;
  queues : array [input_t] of array [output_t] of queue_t;
  timestamps : array [input_t] of array [slot_t] of array [output_t] of stamp_t;
  loops : array [output_t] of loop_t;
  ingress_credits : array [input_t] of array [output_t] of count_t;
  next_stamp : array [input_t] of stamp_t;

-- SCHEDULE

function writer_present(phase : phase_t) : boolean;
begin
  return exists input : input_t do input % 4 = phase endexists;
end;

function relative_phase(phase : phase_t; output : output_t) : phase_t;
begin
  return (phase + 4 - output % 4) % 4;
end;

-- Bank (j, q) holds inputs 2j and 2j + 1 for outputs 2q and 2q + 1. Even
-- columns are written in phases 0 and 1 and read in 2 and 3, odd columns
-- the other way round. The granted cell is read in phase o or o + 2,
-- whichever is a read phase of its bank.
function bank_read_phase(input : input_t; output : output_t) : phase_t;
begin
  if (output % 4 < 2) = ((input / 2) % 2 = 1) then
    return 0;
  else
    return 2;
  end;
end;

function granting_output(phase : phase_t) : choice_t;
begin
  for output : output_t do
    if relative_phase(phase, output) = 3 then
      return output;
    end;
  end;
  return NONE;
end;

function winner_allowed(phase : phase_t; winner : input_t) : boolean;
var
  output : choice_t;
begin
  output := granting_output(phase);
  if output != NONE then
    if exists input : input_t do loops[output].eligible[input] endexists then
      return loops[output].eligible[winner];
    end;
  end;
  return winner = FIRST_INPUT;
end;

-- INITIAL STATE

startstate "empty queues"
begin
  cycle_phase := 0;
  for input : input_t do
    for output : output_t do
      queues[input][output].count := 0;
      queues[input][output].head := 0;
      undefine queues[input][output].head_age;
      undefine queues[input][output].slots;
      ingress_credits[input][output] := DEPTH;
    end;
    next_stamp[input] := 0;
  end;
  undefine timestamps;
  for output : output_t do
    undefine loops[output];
    for input : input_t do
      loops[output].eligible[input] := false;
    end;
    loops[output].egress_credit := 1;
  end;
end;

-- ONE CYCLE

-- The parameters are the environment's choices in this cycle: the output
-- that the writing input sends a cell to, the arbiter's winner among the
-- eligible inputs, and the output that gets an egress credit back. Any
-- winner is allowed, so the properties hold for every arbitration order.
ruleset send : choice_t; winner : input_t; returned : choice_t do
rule "clock cycle"
  (send = NONE | (writer_present(cycle_phase)
                  & ingress_credits[cycle_phase][send] > 0))
  & (returned = NONE | loops[returned].egress_credit = 0)
  & winner_allowed(cycle_phase, winner)
==>
var
  phase : phase_t;
  eligible : array [output_t] of array [input_t] of boolean;
  bank_busy : array [bank_column_t] of array [bank_row_t] of boolean;
  row_read : array [bank_row_t] of boolean;
  writer : input_t;
  write_slot : slot_t;
  stamp : stamp_t;
  old_head : slot_t;
  before : count_t;
  same_word : boolean;
begin
  phase := cycle_phase;
  for column : bank_column_t do
    for row : bank_row_t do
      bank_busy[column][row] := false;
    end;
  end;
  for row : bank_row_t do
    row_read[row] := false;
  end;

  -- COMPARE STAGE A
  for output : output_t do
    if relative_phase(phase, output) = 2 then
      for input : input_t do
        alias queue : queues[input][output] do
          if queue.count > 0 then
            assert !isundefined(queue.head_age)
                   & queue.head_age = queue.slots[queue.head].stamp
              "head age differs from the head cell at compare stage A";
          end;
          eligible[output][input] := queue.count > 0 & loops[output].egress_credit > 0;
        end;
      end;
    end;
  end;

  -- BANK READ OF THE GRANTED CELL
  for output : output_t do
    alias loop : loops[output] do
      if !isundefined(loop.granted) then
        if relative_phase(phase, output) = bank_read_phase(loop.granted, output) then
          alias cell : queues[loop.granted][output].slots[loop.bank_slot] do
            assert !isundefined(cell.stamp) & cell.stamp = loop.bank_stamp
              "slot overwritten before it was read";
            undefine cell;
          end;
          assert !bank_busy[loop.granted / 2][output / 2] "two accesses to one bank in a cycle";
          bank_busy[loop.granted / 2][output / 2] := true;
          assert !row_read[output / 2] "two reads from one bank row in a cycle";
          row_read[output / 2] := true;
          undefine loop.granted;
          undefine loop.bank_slot;
          undefine loop.bank_stamp;
        end;
      end;
    end;
  end;

  -- GRANT AT THE END OF STAGE B
  for output : output_t do
    alias loop : loops[output] do
      if relative_phase(phase, output) = 3 then
        if !isundefined(loop.returning) then
          assert ingress_credits[loop.returning][output] < DEPTH "credit beyond the queue depth";
          ingress_credits[loop.returning][output] := ingress_credits[loop.returning][output] + 1;
          undefine loop.returning;
        end;

        if loop.eligible[winner] then
          alias queue : queues[winner][output] do
            before := queue.count;
            old_head := queue.head;
            assert queue.slots[old_head].ahead = 0 "grant of a cell that is not the head";
            undefine queue.slots[old_head].ahead;
            for slot : slot_t do
              if slot != old_head & !isundefined(queue.slots[slot].ahead) then
                queue.slots[slot].ahead := queue.slots[slot].ahead - 1;
              end;
            end;
            queue.head := (old_head + 1) % DEPTH;
            queue.count := before - 1;
            undefine queue.head_age;
            undefine timestamps[winner][old_head][output];

            loop.granted := winner;
            loop.bank_slot := old_head;
            loop.bank_stamp := queue.slots[old_head].stamp;
            loop.read_input := winner;
            loop.read_slot := queue.head;
            loop.load := before >= 2;
            loop.returning := winner;
            loop.egress_credit := 0;
          end;
        end;
        undefine loop.eligible;
      end;
    end;
  end;

  -- ENQUEUE AND BANK WRITE
  if send != NONE then
    writer := phase;
    alias queue : queues[writer][send] do
      assert queue.count < DEPTH "queue overflow";
      write_slot := (queue.head + queue.count) % DEPTH;
      assert isundefined(queue.slots[write_slot].stamp)
        "slot written before its cell was read";
      stamp := next_stamp[writer];
      queue.slots[write_slot].stamp := stamp;
      queue.slots[write_slot].ahead := queue.count;

      -- Bypass into an empty queue, including one whose last cell is
      -- granted in this cycle.
      if queue.count = 0 then
        queue.head_age := stamp;
      end;
      queue.count := queue.count + 1;
    end;
    assert !bank_busy[writer / 2][send / 2] "two accesses to one bank in a cycle";
    bank_busy[writer / 2][send / 2] := true;
    ingress_credits[writer][send] := ingress_credits[writer][send] - 1;
    next_stamp[writer] := (stamp + 1) % STAMPS;
  end;

  -- TIMESTAMP WRITE AND READ
  -- The write is applied first. A read on the write's own edge returns
  -- garbage when the words match, and any other word is unaffected.
  if send != NONE then
    timestamps[writer][write_slot][send] := stamp;
  end;
  for output : output_t do
    alias loop : loops[output] do
      if relative_phase(phase, output) = 0 & !isundefined(loop.read_input) then
        same_word := send != NONE & writer = loop.read_input & write_slot = loop.read_slot;
        assert !(same_word & TIMESTAMP_WRITE_EDGE = TIMESTAMP_READ_EDGE)
          "timestamp read and write of one word on the same edge";
        if loop.load then
          if same_word & TIMESTAMP_WRITE_EDGE = TIMESTAMP_READ_EDGE then
            loop.read_data := GARBAGE;
          else
            loop.read_data := timestamps[loop.read_input][loop.read_slot][output];
          end;
        end;
      end;
    end;
  end;

  -- HEAD AGE LOAD
  for output : output_t do
    alias loop : loops[output] do
      if relative_phase(phase, output) = 1 & !isundefined(loop.read_input) then
        if loop.load then
          alias queue : queues[loop.read_input][output] do
            assert queue.count > 0 "head age load into an empty queue";
            queue.head_age := loop.read_data;
          end;
        end;
        undefine loop.read_input;
        undefine loop.read_slot;
        undefine loop.load;
        undefine loop.read_data;
      end;
    end;
  end;

  -- STAGE A REGISTER AND EGRESS CREDITS
  for output : output_t do
    if relative_phase(phase, output) = 2 then
      for input : input_t do
        loops[output].eligible[input] := eligible[output][input];
      end;
    end;
  end;
  if returned != NONE then
    loops[returned].egress_credit := 1;
  end;

  cycle_phase := (phase + 1) % 4;
end;
end;

-- PROPERTIES

invariant "credits never exceed free queue slots"
  forall input : input_t do
    forall output : output_t do
      ingress_credits[input][output] + queues[input][output].count
      + (!isundefined(loops[output].returning) & loops[output].returning = input ? 1 : 0)
      <= DEPTH
    endforall
  endforall;

liveness "queues drain and credits return"
  forall input : input_t do
    forall output : output_t do
      queues[input][output].count = 0 & ingress_credits[input][output] = DEPTH
    endforall
  endforall;
