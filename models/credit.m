const
  XPOINT_DEPTH : 2;
  DOWNSTREAM_SLOTS : 2;
  FIFO_SIZE : 2;                       -- larger of the two above
  TAGS : 4;                            -- cell tags wrap at this count
  VALUES : 3;                          -- ring register values, 0 is the default

type
  depth_t : 0..XPOINT_DEPTH;
  slots_t : 0..DOWNSTREAM_SLOTS;
  tag_t : 0..TAGS - 1;
  value_t : 0..VALUES - 1;

  fifo_t : record
    count : 0..FIFO_SIZE;
    tags : array [0..FIFO_SIZE - 1] of tag_t;
  end;

  source_t : enum { SOURCE_IDLE, SOURCE_REQUEST, SOURCE_RELEASE };

var
  -- INGRESS PIPELINE
  ingress_credits : depth_t;           -- undefined while ing_ready is seen low
  ingress_ready_seen : boolean;

  -- WIRES BETWEEN THE INGRESS PIPELINE AND THE PLANE
  cell_wire : fifo_t;
  credit_wire : depth_t;

  -- CORE DOMAIN
  core_reset : boolean;
  queue : fifo_t;
  egress_credits : slots_t;
  egress_cell : tag_t;                 -- undefined while the serializer is idle
  core_copy : value_t;                 -- undefined until captured
  loaded : boolean;
  request_seen : boolean;
  acknowledge : boolean;

  -- DOWNSTREAM
  downstream : fifo_t;
  downstream_ready_seen : boolean;
  egress_credit_wire : slots_t;

  -- RING DOMAIN
  ring_reset : boolean;
  ring_value : value_t;
  pending : boolean;
  source : source_t;
  request : boolean;
  held_data : value_t;                 -- undefined while the source is idle
  acknowledge_seen : boolean;
  loaded_seen : boolean;

  -- CHECKER STATE
  next_tag : tag_t;
  expected_tag : tag_t;
  data_settled : boolean;
  environment_quiet : boolean;         -- no more writes or resets

-- FIFO FUNCTIONS

procedure push(var fifo : fifo_t; tag : tag_t; limit : 1..FIFO_SIZE);
begin
  assert fifo.count < limit "push into a full FIFO";
  fifo.tags[fifo.count] := tag;
  fifo.count := fifo.count + 1;
end;

function pop(var fifo : fifo_t) : tag_t;
var
  head : tag_t;
begin
  head := fifo.tags[0];
  for index : 1..FIFO_SIZE - 1 do
    if index < fifo.count then
      fifo.tags[index - 1] := fifo.tags[index];
    end;
  end;
  undefine fifo.tags[fifo.count - 1];
  fifo.count := fifo.count - 1;
  return head;
end;

procedure empty(var fifo : fifo_t);
begin
  fifo.count := 0;
  undefine fifo.tags;
end;

-- PLANE OUTPUTS

function ing_ready() : boolean;
begin
  return !core_reset & loaded;
end;

function egr_ready() : boolean;
begin
  return !core_reset;
end;

function settled() : boolean;
begin
  return !core_reset & !ring_reset & source = SOURCE_IDLE & !pending
       & !request & !request_seen & !acknowledge & !acknowledge_seen
       & loaded & loaded_seen;
end;

-- INITIAL STATE

startstate "both domains in reset"
begin
  undefine ingress_credits;
  ingress_ready_seen := false;
  empty(cell_wire);
  credit_wire := 0;

  core_reset := true;
  empty(queue);
  egress_credits := 0;
  undefine egress_cell;
  undefine core_copy;
  loaded := false;
  request_seen := false;
  acknowledge := false;

  empty(downstream);
  downstream_ready_seen := false;
  egress_credit_wire := 0;

  ring_reset := true;
  ring_value := 0;
  pending := true;
  source := SOURCE_IDLE;
  request := false;
  undefine held_data;
  acknowledge_seen := false;
  loaded_seen := false;

  next_tag := 0;
  expected_tag := 0;
  data_settled := false;
  environment_quiet := false;
end;

-- The liveness properties must hold without help from a later write or
-- reset, so every state has a copy in which these stop for good.
rule "environment goes quiet"
  !environment_quiet
==>
begin
  environment_quiet := true;
end;

-- INGRESS PIPELINE

rule "ingress sends a cell"
  ingress_ready_seen & ingress_credits > 0
==>
begin
  ingress_credits := ingress_credits - 1;
  push(cell_wire, next_tag, XPOINT_DEPTH);
  next_tag := (next_tag + 1) % TAGS;
end;

rule "ingress samples ing_ready"
  ingress_ready_seen != ing_ready()
==>
begin
  ingress_ready_seen := ing_ready();
  if ingress_ready_seen then
    ingress_credits := XPOINT_DEPTH;
  else
    undefine ingress_credits;
  end;
end;

rule "credit pulse reaches the ingress"
  credit_wire > 0
==>
begin
  assert ingress_ready_seen "credit pulse while ing_ready is seen low";
  assert ingress_credits < XPOINT_DEPTH "credit pulse beyond the queue depth";
  credit_wire := credit_wire - 1;
  ingress_credits := ingress_credits + 1;
end;

-- CROSSPOINT QUEUE AND OUTPUT

rule "cell reaches the queue"
  cell_wire.count > 0
==>
var
  tag : tag_t;
begin
  tag := pop(cell_wire);
  if !core_reset then
    assert queue.count < XPOINT_DEPTH "queue overflow";
    push(queue, tag, XPOINT_DEPTH);
  end;
end;

rule "output grants the head cell"
  !core_reset & queue.count > 0 & egress_credits > 0 & isundefined(egress_cell)
==>
begin
  egress_cell := pop(queue);
  egress_credits := egress_credits - 1;
  assert credit_wire < XPOINT_DEPTH "credit pulses beyond the queue depth";
  credit_wire := credit_wire + 1;
end;

rule "last beat leaves the plane"
  !core_reset & !isundefined(egress_cell)
==>
begin
  assert downstream_ready_seen "egress cell while egr_ready is seen low";
  assert downstream.count < DOWNSTREAM_SLOTS "downstream overflow";
  push(downstream, egress_cell, DOWNSTREAM_SLOTS);
  undefine egress_cell;
end;

rule "egress credit reaches the plane"
  egress_credit_wire > 0
==>
begin
  egress_credit_wire := egress_credit_wire - 1;
  if !core_reset then
    assert egress_credits < DOWNSTREAM_SLOTS "egress credit beyond the downstream slots";
    egress_credits := egress_credits + 1;
  end;
end;

-- DOWNSTREAM

rule "downstream frees a slot"
  downstream.count > 0
==>
var
  tag : tag_t;
begin
  tag := pop(downstream);
  assert tag = expected_tag "cell lost or reordered without a reset";
  expected_tag := (expected_tag + 1) % TAGS;
  if downstream_ready_seen then
    egress_credit_wire := egress_credit_wire + 1;
  end;
end;

rule "downstream samples egr_ready"
  downstream_ready_seen != egr_ready()
==>
begin
  downstream_ready_seen := egr_ready();
  if downstream_ready_seen then
    egress_credit_wire := egress_credit_wire + DOWNSTREAM_SLOTS - downstream.count;
  end;
end;

-- CORE RESET

rule "core reset asserted"
  !core_reset & !environment_quiet
==>
begin
  core_reset := true;
  empty(cell_wire);
  credit_wire := 0;
  empty(queue);
  egress_credits := 0;
  undefine egress_cell;
  egress_credit_wire := 0;
  undefine core_copy;
  loaded := false;
  request_seen := false;
  acknowledge := false;
end;

-- Release waits until the ingress pipeline and the downstream have seen
-- the ready outputs low, the wires have drained and the ring side has seen
-- loaded and acknowledge low. This stands for the minimum length of
-- core_rst_n.
rule "core reset released"
  core_reset & !ingress_ready_seen & !downstream_ready_seen
  & cell_wire.count = 0 & egress_credit_wire = 0
  & !loaded_seen & !acknowledge_seen
==>
begin
  core_reset := false;

  -- Cells dropped in reset leave a gap in the tags, so numbering restarts
  -- after the cells still held downstream.
  next_tag := (expected_tag + downstream.count) % TAGS;
end;

-- RING DOMAIN

ruleset value : value_t do
  rule "ring register write"
    !ring_reset & !environment_quiet
  ==>
  begin
    ring_value := value;
    pending := true;
  end;
end;

rule "source starts a transfer"
  !ring_reset & source = SOURCE_IDLE & (pending | !loaded_seen)
==>
begin
  held_data := ring_value;
  request := true;
  source := SOURCE_REQUEST;
  pending := false;
  data_settled := false;
end;

rule "source sees acknowledge"
  !ring_reset & source = SOURCE_REQUEST & acknowledge_seen
==>
begin
  request := false;
  source := SOURCE_RELEASE;
end;

rule "source sees acknowledge low"
  !ring_reset & source = SOURCE_RELEASE & !acknowledge_seen
==>
begin
  source := SOURCE_IDLE;
  undefine held_data;
end;

rule "ring synchronizer samples acknowledge"
  !ring_reset & acknowledge_seen != acknowledge
==>
begin
  acknowledge_seen := acknowledge;
end;

rule "ring synchronizer samples loaded"
  !ring_reset & loaded_seen != loaded
==>
begin
  loaded_seen := loaded;
end;

-- RING RESET

-- The held data is not reset, because the core may still capture it
-- through a stale request.
rule "ring reset asserted"
  !ring_reset & !environment_quiet
==>
begin
  ring_reset := true;
  ring_value := 0;
  pending := true;
  source := SOURCE_IDLE;
  request := false;
  acknowledge_seen := false;
  loaded_seen := false;
end;

-- Release waits until the core has seen request low and dropped
-- acknowledge. This stands for the minimum length of ring_rst_n.
rule "ring reset released"
  ring_reset & !request_seen & !acknowledge
==>
begin
  ring_reset := false;
  undefine held_data;
end;

-- CORE SIDE OF THE HANDSHAKE

rule "core synchronizer samples request"
  !core_reset & request_seen != request
==>
begin
  request_seen := request;
  if request then
    data_settled := true;
  end;
end;

rule "core captures the held data"
  !core_reset & request_seen & !acknowledge
==>
begin
  assert !isundefined(held_data) "core captured with no transfer open";
  assert data_settled "core captured data that changed after its request";
  core_copy := held_data;
  loaded := true;
  acknowledge := true;
end;

rule "core drops acknowledge"
  !core_reset & !request_seen & acknowledge
==>
begin
  acknowledge := false;
end;

-- PROPERTIES

invariant "ingress credits never exceed free queue slots"
  (!core_reset & ingress_ready_seen)
  -> ingress_credits + cell_wire.count + queue.count + credit_wire <= XPOINT_DEPTH;

invariant "egress credits never exceed free downstream slots"
  (!core_reset & downstream_ready_seen)
  -> egress_credits + egress_credit_wire + downstream.count
     + (isundefined(egress_cell) ? 0 : 1) <= DOWNSTREAM_SLOTS;

invariant "ing_ready only with a loaded core copy"
  ing_ready() -> !isundefined(core_copy);

invariant "acknowledge only while a transfer is open"
  (!ring_reset & source = SOURCE_IDLE) -> !acknowledge_seen;

invariant "settled core copy equals the ring value"
  settled() -> core_copy = ring_value;

liveness "configuration settles"
  settled();

liveness "every credit returns"
  ing_ready() & ingress_ready_seen & ingress_credits = XPOINT_DEPTH
  & downstream_ready_seen & egress_credits = DOWNSTREAM_SLOTS;
