package kcd_tb_dma_pkg;
  import kcd_pkg::*;
  import kcd_model_pkg::*;

  localparam int PIPE_FILLS = 11;

  typedef struct {
    logic [FILL_ID_W-1:0] id;
    logic [KEY_W-1:0] key;
    longint accepted;
    longint due;
    bit held;
    bit late_read;
    logic [FILL_RSP_W-1:0] response;
  } fill_t;

  // DMA engine: reads memory, answers fills after a random latency and in any order
  class kcd_dma;
    kcd_model model;
    kcd_random random;
    fill_t fills [$];
    logic [FILL_RSP_W-1:0] injected [$];
    int latency_min;
    int latency_max;
    int long_percent;
    int long_min;
    int long_max;
    int ready_percent;
    int late_read_percent;
    bit withhold;
    bit flood;
    logic [FILL_ID_W-1:0] flood_id;
    int key_latency [int];
    bit key_hold [int];
    int pipe_count [4];
    int key_requests [int];
    int pipe_key_requests [longint];
    longint requests;
    longint responses;
    longint injections;
    int most_outstanding;

    function new(kcd_model model, kcd_random random);
      this.model = model;
      this.random = random;
      latency_min = 1;
      latency_max = 12;
      long_percent = 0;
      long_min = 100;
      long_max = 300;
      ready_percent = 100;
      late_read_percent = 0;
      withhold = 0;
      flood = 0;
      flood_id = '0;
      requests = 0;
      responses = 0;
      injections = 0;
      most_outstanding = 0;
      clear();
    endfunction

    function void clear();
      fills.delete();
      injected.delete();
      for (int pipe = 0; pipe < 4; pipe++)
        pipe_count[pipe] = 0;
    endfunction

    function bit ready_now();
      return random.below(100) < ready_percent;
    endfunction

    function logic [FILL_RSP_W-1:0] response_for(logic [FILL_ID_W-1:0] id, int index);
      entry_t entry;
      logic [3:0] status;

      entry = model.current(index);
      if (entry.present)
        return {entry.ctx, 16'(random.word()), entry.access, FILL_OK, id};
      status = random.chance(50) ? FILL_NO_CONTEXT : 4'(random.range(2, 15));
      return {random.wide(), 16'(random.word()), 4'(random.below(16)), status, id};
    endfunction

    function int latency_for(int index);
      if (key_latency.exists(index))
        return key_latency[index];
      if (long_percent > 0 && random.chance(long_percent))
        return random.range(long_min, long_max);
      return random.range(latency_min, latency_max);
    endfunction

    function void accept(logic [FILL_REQ_W-1:0] request, longint cycle);
      fill_t fill;
      int pipe;
      int index;

      fill.id = request[FILL_ID_W-1:0];
      fill.key = request[FILL_REQ_KEY_LSB +: KEY_W];
      pipe = int'(fill.id[7:6]);
      index = int'(fill.key[INDEX_W-1:0]);
      foreach (fills[position])
        if (fills[position].id == fill.id)
          model.error($sformatf("cycle %0d: fill id %h issued again while outstanding (key %h, first key %h)", cycle,
                                fill.id, fill.key, fills[position].key));
      // a fill marked for replay is issued again only while a request waits on it
      if (!model.has_request(pipe, fill.key))
        model.error($sformatf("cycle %0d: fill id %h for key %h, whose key index no outstanding request of port %0d names",
                              cycle, fill.id, fill.key, pipe));
      pipe_count[pipe]++;
      if (key_requests.exists(index))
        key_requests[index]++;
      else
        key_requests[index] = 1;
      if (pipe_key_requests.exists(pipe_key(pipe, index)))
        pipe_key_requests[pipe_key(pipe, index)]++;
      else
        pipe_key_requests[pipe_key(pipe, index)] = 1;
      if (pipe_count[pipe] > PIPE_FILLS)
        model.error($sformatf("cycle %0d: pipeline %0d has %0d fills outstanding", cycle, pipe, pipe_count[pipe]));
      fill.accepted = cycle;
      fill.due = cycle + latency_for(index);
      fill.held = key_hold.exists(index);
      fill.late_read = random.below(100) < late_read_percent;
      fill.response = response_for(fill.id, index);
      fills.push_back(fill);
      requests++;
      if (fills.size() > most_outstanding)
        most_outstanding = fills.size();
    endfunction

    // the response driven after edge cycle is seen at edge cycle + 1
    function bit respond(longint cycle, output logic [FILL_RSP_W-1:0] data);
      int due [$];
      int pick;
      fill_t fill;

      if (injected.size() > 0) begin
        data = injected.pop_front();
        injections++;
        return 1;
      end
      data = {random.wide(), random.word()};
      // a flood answers an ID that is never outstanding in every cycle
      if (flood) begin
        data = {random.wide(), 16'(random.word()), 4'(random.below(16)), FILL_OK, flood_id};
        injections++;
        return 1;
      end
      if (withhold)
        return 0;
      foreach (fills[position])
        if (!fills[position].held && fills[position].due <= cycle + 1)
          due.push_back(position);
      if (due.size() == 0)
        return 0;
      pick = due[random.below(due.size())];
      fill = fills[pick];
      fills.delete(pick);
      pipe_count[int'(fill.id[7:6])]--;
      data = fill.late_read ? response_for(fill.id, int'(fill.key[INDEX_W-1:0])) : fill.response;
      responses++;
      return 1;
    endfunction

    function void release_key(int index, longint due);
      foreach (fills[position])
        if (int'(fills[position].key[INDEX_W-1:0]) == index && fills[position].held) begin
          fills[position].held = 0;
          fills[position].due = due;
        end
    endfunction

    function bit holds(int index);
      foreach (fills[position])
        if (int'(fills[position].key[INDEX_W-1:0]) == index)
          return 1;
      return 0;
    endfunction

    function logic [FILL_ID_W-1:0] id_of(int index);
      foreach (fills[position])
        if (int'(fills[position].key[INDEX_W-1:0]) == index)
          return fills[position].id;
      return '0;
    endfunction

    function void inject(logic [FILL_ID_W-1:0] id, logic [3:0] status);
      injected.push_back({random.wide(), 16'(random.word()), 4'(random.below(16)), status, id});
    endfunction

    function int count();
      return fills.size();
    endfunction

    function int requests_for(int index);
      return key_requests.exists(index) ? key_requests[index] : 0;
    endfunction

    function longint pipe_key(int pipe, int index);
      return (longint'(pipe) << 24) | longint'(index);
    endfunction

    function int requests_from(int pipe, int index);
      return pipe_key_requests.exists(pipe_key(pipe, index)) ? pipe_key_requests[pipe_key(pipe, index)] : 0;
    endfunction

    function bit busy_pipe(int pipe);
      return pipe_count[pipe] > 0;
    endfunction
  endclass

endpackage
