package lfib_tb_pkg;
  import lfib_model_pkg::*;

  typedef struct {
    bit valid;
    bit [31:0] shim;
    int want_op;
  } request_t;

  typedef struct {
    int id;
    bit is_write;
    bit [15:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
    int first_delay;   // AW or AR
    int second_delay;  // W
  } command_t;

  localparam bit [1:0] RESP_DROPPED = 2'b11;  // transaction lost to axi_rst_n
  localparam longint ANSWER_LIMIT = 4000;

  class lfib_bench;
    lfib_model model;
    longint cycle;
    int errors;
    int group_errors;
    string first_error;

    // DIRECTED REQUESTS
    request_t directed0[$];
    request_t directed1[$];

    // AXI TRANSACTIONS
    int axi_jitter;
    int next_id;
    bit ordered;  // a read waits for earlier writes and a write for earlier reads
    int writes_open;
    int reads_open;
    command_t commands[$];
    int awaiting_b[$];
    int awaiting_r[$];
    int posted[$];
    longint issued_at[int];
    longint taken_at[int];  // edge at which the slave took the address (and data)
    bit [1:0] answer_response[int];
    bit [31:0] answer_data[int];
    longint answer_cycle[int];
    bit [15:0] write_address[int];
    bit [31:0] write_data[int];
    bit [3:0] write_strobe[int];
    bit is_write[int];
    bit [15:0] read_address[int];
    bit [31:0] read_want[int];
    bit [1:0] read_want_response[int];
    bit read_exact[int];

    function new(lfib_model model);
      this.model = model;
      cycle = 0;
      errors = 0;
      group_errors = 0;
      first_error = "";
      axi_jitter = 0;
      next_id = 0;
      ordered = 1;
      writes_open = 0;
      reads_open = 0;
    endfunction

    // REPORTING
    function void fail(string message);
      errors++;
      group_errors++;
      if (errors == 1) first_error = message;
      if (errors <= 25) $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    function void group_done(string name);
      if (group_errors == 0) $display("check %s: ok", name);
      else $display("check %s: %0d errors", name, group_errors);
      group_errors = 0;
    endfunction

    // LOOKUPS
    function void push_request(int lane, bit valid, bit [19:0] label, int want_op);
      request_t r;
      r.valid = valid;
      r.shim = {label, 12'($urandom)};
      r.want_op = want_op;
      if (lane == 0) directed0.push_back(r);
      else directed1.push_back(r);
    endfunction

    // Both lanes in one cycle, then each lane alone
    function void probe(bit [19:0] label, int want_op);
      push_request(0, 1, label, want_op);
      push_request(1, 1, label, want_op);
      push_request(0, 1, label, want_op);
      push_request(1, 0, label, -1);
      push_request(0, 0, label, -1);
      push_request(1, 1, label, want_op);
    endfunction

    // AXI COMMANDS
    function int jitter();
      return axi_jitter > 0 ? $urandom_range(axi_jitter) : 0;
    endfunction

    function int launch(bit write, bit [15:0] address, bit [31:0] data, bit [3:0] strobe,
                       int first_delay, int second_delay);
      command_t command;
      command.id = next_id++;
      command.is_write = write;
      command.address = address;
      command.data = data;
      command.strobe = strobe;
      command.first_delay = first_delay;
      command.second_delay = second_delay;
      commands.push_back(command);
      is_write[command.id] = write;
      return command.id;
    endfunction

    function int issue_write(bit [15:0] address, bit [31:0] data, bit [3:0] strobe, int aw_delay, int w_delay);
      return launch(1, address, data, strobe, aw_delay, w_delay);
    endfunction

    function int issue_read(bit [15:0] address, int delay);
      return launch(0, address, 0, 0, delay, 0);
    endfunction

    // The next command for the write or the read channels, if its turn has come
    function bit next_command(bit write, output command_t command);
      if (commands.size() == 0 || commands[0].is_write != write) return 0;
      if (ordered && (write ? reads_open : writes_open) != 0) return 0;
      command = commands.pop_front();
      issued_at[command.id] = cycle;
      if (write) writes_open++;
      else reads_open++;
      return 1;
    endfunction

    function void answer(int id, bit [1:0] response, bit [31:0] data);
      if (is_write[id]) writes_open--;
      else reads_open--;
      is_write.delete(id);
      issued_at.delete(id);
      if (read_address.exists(id)) begin
        compare_read(id, response, data);
        return;
      end
      answer_response[id] = response;
      answer_data[id] = data;
      answer_cycle[id] = cycle;
    endfunction

    function void compare_read(int id, bit [1:0] response, bit [31:0] data);
      bit [15:0] address = read_address[id];
      if (response === RESP_DROPPED) begin
        fail($sformatf("read of %h dropped", address));
      end else if (read_exact[id]) begin
        if (response !== read_want_response[id] || data !== read_want[id])
          fail($sformatf("read %h: %h response %b, expected %h response %b",
                         address, data, response, read_want[id], read_want_response[id]));
      end else if (response !== RESP_OKAY) begin
        fail($sformatf("read %h: response %b", address, response));
      end
      taken_at.delete(id);
      read_address.delete(id);
      read_want.delete(id);
      read_want_response.delete(id);
      read_exact.delete(id);
    endfunction

    // Reads checked when their answer comes, against the model as it is now
    function void check_read(bit [15:0] address);
      int id = issue_read(address, jitter());
      bit [31:0] want;
      bit [1:0] want_response;
      read_address[id] = address;
      read_exact[id] = model.read_expect(address, want, want_response);
      read_want[id] = want;
      read_want_response[id] = want_response;
    endfunction

    function void expect_read(bit [15:0] address, bit [31:0] want);
      int id = issue_read(address, jitter());
      read_address[id] = address;
      read_exact[id] = 1;
      read_want[id] = want;
      read_want_response[id] = RESP_OKAY;
    endfunction

    function bit has_answer(int id);
      return answer_response.exists(id);
    endfunction

    function void take(int id, output bit [1:0] response, output bit [31:0] data, output longint done);
      taken_at.delete(id);
      response = answer_response[id];
      data = answer_data[id];
      done = answer_cycle[id];
      answer_response.delete(id);
      answer_data.delete(id);
      answer_cycle.delete(id);
    endfunction

    function void drop_all();
      while (awaiting_b.size() > 0) answer(awaiting_b.pop_front(), RESP_DROPPED, 0);
      while (awaiting_r.size() > 0) answer(awaiting_r.pop_front(), RESP_DROPPED, 0);
    endfunction

    function void expire();
      if (awaiting_b.size() > 0 && cycle - issued_at[awaiting_b[0]] > ANSWER_LIMIT) begin
        fail("no B response");
        answer(awaiting_b.pop_front(), RESP_DROPPED, 0);
      end
      if (awaiting_r.size() > 0 && cycle - issued_at[awaiting_r[0]] > ANSWER_LIMIT) begin
        fail("no R response");
        answer(awaiting_r.pop_front(), RESP_DROPPED, 0);
      end
    endfunction

    function bit reads_done();
      foreach (commands[i]) if (!commands[i].is_write) return 0;
      return reads_open == 0;
    endfunction

    function bit idle();
      return commands.size() == 0 && writes_open == 0 && reads_open == 0 &&
             answer_response.size() == 0 && posted.size() == 0;
    endfunction

    // REGISTER ACCESS CHECKED AGAINST THE MODEL
    function int write_start(bit [15:0] address, bit [31:0] data, bit [3:0] strobe);
      int id;
      model.write_begin(address, data, strobe, cycle);
      id = issue_write(address, data, strobe, jitter(), jitter());
      write_address[id] = address;
      write_data[id] = data;
      write_strobe[id] = strobe;
      return id;
    endfunction

    function bit [1:0] write_finish(int id, bit check, output longint done);
      bit [1:0] response;
      bit [31:0] unused;
      bit [15:0] address = write_address[id];
      bit [31:0] data = write_data[id];
      bit [3:0] strobe = write_strobe[id];
      take(id, response, unused, done);
      write_address.delete(id);
      write_data.delete(id);
      write_strobe.delete(id);
      model.write_end(address, data, strobe, response, done);
      if (check && response !== model.write_response(address, strobe))
        fail($sformatf("write %h to %h with strobe %b answered %b, expected %b", data, address, strobe,
                       response, model.write_response(address, strobe)));
      return response;
    endfunction

    // WAITS
    // The simulator inlines module tasks into every caller but compiles class tasks once,
    // so the waits that the runs repeat most are kept here. They step on clock_fall, which
    // the bench triggers at every falling clk edge.
    event clock_fall;

    task automatic await(int id);
      while (!has_answer(id)) @(clock_fall);
    endtask

    task automatic wait_cycles(int count);
      repeat (count) @(clock_fall);
    endtask

    // Checked reads are compared when they are answered, so wait for them before a check
    // group ends and before anything but an AXI write changes what they read
    task automatic settle();
      longint start = cycle;
      while (!reads_done()) begin
        @(clock_fall);
        if (cycle - start > 20000) begin
          fail("checked reads not answered");
          break;
        end
      end
    endtask

    task automatic write_raw(bit [15:0] address, bit [31:0] data, bit [3:0] strobe,
                             output bit [1:0] response, output longint done);
      int id = write_start(address, data, strobe);
      await(id);
      response = write_finish(id, 0, done);
    endtask

    task automatic write_checked(bit [15:0] address, bit [31:0] data, bit [3:0] strobe);
      int id = write_start(address, data, strobe);
      longint done;
      await(id);
      void'(write_finish(id, 1, done));
    endtask

    task automatic read(bit [15:0] address, output bit [31:0] data, output bit [1:0] response);
      int id = issue_read(address, jitter());
      longint done;
      await(id);
      take(id, response, data, done);
    endtask

    // Setup writes that are not waited for, used only while the lanes are idle
    function void post(bit [15:0] address, bit [31:0] data);
      model.write_begin(address, data, 4'hF, cycle);
      model.write_end(address, data, 4'hF, RESP_OKAY, cycle);
      posted.push_back(issue_write(address, data, 4'hF, 0, 0));
    endfunction

    function void post_finish();
      bit [1:0] response;
      bit [31:0] data;
      longint done;
      take(posted.pop_front(), response, data, done);
      if (response !== RESP_OKAY) fail($sformatf("setup write answered %b", response));
    endfunction

  endclass

endpackage
