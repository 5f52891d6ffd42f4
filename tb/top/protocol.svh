    // register protocol
    localparam bit [15:0] REQUEST_PORT = 16'd5000;
    localparam bit [15:0] DESCRIPTOR_PORT = 16'd5001;
    localparam bit [15:0] MAGIC = 16'h4452;

    localparam bit [7:0] TYPE_OPEN = 8'h01;
    localparam bit [7:0] TYPE_ACCESS = 8'h02;
    localparam bit [7:0] TYPE_DESCRIPTOR = 8'h03;

    localparam bit [7:0] OP_WRITE = 8'h01;
    localparam bit [7:0] OP_READ = 8'h02;

    localparam bit [7:0] ST_OK = 8'h00;
    localparam bit [7:0] ST_STALE = 8'h01;
    localparam bit [7:0] ST_BUSY = 8'h02;
    localparam bit [7:0] ST_ERROR = 8'h03;
    localparam bit [7:0] ST_NO_SESSION = 8'h04;
    localparam bit [7:0] ST_NONE = 8'hff;

    localparam integer CLIENTS = 3;
    localparam integer OPS_PER_REQUEST = 64;

    bit [15:0] client_session [0:CLIENTS-1];
    bit [15:0] client_number [0:CLIENTS-1];
    bit [15:0] client_port [0:CLIENTS-1];
    bit [31:0] client_nonce [0:CLIENTS-1];

    initial begin
        for (int c = 0; c < CLIENTS; c++) begin
            client_session[c] = 16'd0;
            client_number[c] = 16'd0;
            client_port[c] = 16'(40000 + 17 * c);
            client_nonce[c] = 32'h5eed_0000 + 32'(c << 8);
        end
    end

    // register addresses from regs/*.csv, passed in the case file
    int unsigned register_address[string];

    function automatic bit [23:0] address_of(input string name);
        if (!register_address.exists(name)) begin
            pc_fail($sformatf("register %s is in no register list", name));
            return 24'hffffff;
        end
        return 24'(register_address[name]);
    endfunction

    function automatic string status_name(input bit [7:0] status);
        case (status)
            ST_OK: return "OK";
            ST_STALE: return "STALE";
            ST_BUSY: return "BUSY";
            ST_ERROR: return "ERROR";
            ST_NO_SESSION: return "NO_SESSION";
            ST_NONE: return "no response";
            default: return $sformatf("status 0x%02x", status);
        endcase
    endfunction

    // operations of the next request, and their answers
    bit [7:0]  op_kind[$];
    bit [23:0] op_address[$];
    bit [31:0] op_data[$];
    bit [7:0]  op_status[$];
    bit [31:0] op_result[$];
    bytes_t    last_response;

    function automatic bytes_t encode_open(input integer client);
        bytes_t payload;
        put16(payload, MAGIC);
        payload.push_back(TYPE_OPEN);
        payload.push_back(8'd0);
        put32(payload, client_nonce[client]);
        return payload;
    endfunction

    function automatic bytes_t encode_access(input integer client);
        bytes_t payload;
        put16(payload, MAGIC);
        payload.push_back(TYPE_ACCESS);
        payload.push_back(8'(op_kind.size()));
        put16(payload, client_session[client]);
        put16(payload, client_number[client]);
        foreach (op_kind[i]) begin
            payload.push_back(op_kind[i]);
            payload.push_back(op_address[i][23:16]);
            put16(payload, op_address[i][15:0]);
            put32(payload, op_data[i]);
        end
        return payload;
    endfunction

    // request status; the operations' answers go to op_status and op_result
    task automatic decode_response(input bytes_t payload, input bit [7:0] request_type,
                                   output bit [7:0] status, output bit [15:0] session,
                                   output bit [15:0] number, output bit [31:0] nonce);
        status = ST_NONE;
        session = 0;
        number = 0;
        nonce = 0;
        op_status = {};
        op_result = {};
        if (payload.size() < 8 || get16(payload, 0) != MAGIC || payload[2] != (request_type | 8'h80)) begin
            pc_fail("response not understood");
            return;
        end
        status = payload[3];
        session = get16(payload, 4);
        number = get16(payload, 6);
        if (request_type == TYPE_OPEN) begin
            if (payload.size() < 12) begin
                pc_fail("open-session response without its nonce");
                status = ST_NONE;
                return;
            end
            nonce = get32(payload, 8);
        end else if (status == ST_OK) begin
            if (payload.size() != 8 + 8 * op_kind.size()) begin
                pc_fail($sformatf("response of %0d bytes for %0d operations", payload.size(), op_kind.size()));
                status = ST_NONE;
                return;
            end
            foreach (op_kind[i]) begin
                op_status.push_back(payload[8 + 8 * i]);
                op_result.push_back(get32(payload, 12 + 8 * i));
                if ({payload[9 + 8 * i], get16(payload, 10 + 8 * i)} != op_address[i])
                    pc_fail($sformatf("operation %0d answered for address 0x%06x", i,
                                      {payload[9 + 8 * i], get16(payload, 10 + 8 * i)}));
                if (op_kind[i] == OP_WRITE && op_result[i] != op_data[i])
                    pc_fail($sformatf("write of 0x%06x answered with other data", op_address[i]));
            end
        end else if (payload.size() != 8) begin
            pc_fail($sformatf("%s answer of %0d bytes", status_name(status), payload.size()));
        end
        if (status == ST_NO_SESSION && number != 0)
            pc_fail("NO_SESSION answer with a sequence number");
    endtask

    // An open-session response is taken only with this client's nonce, because a
    // repeated open request opens another session.
    task automatic serve_open(input integer client);
        bytes_t    payload;
        bit        arrived;
        bit [7:0]  status;
        bit [15:0] session;
        bit [15:0] number;
        bit [31:0] nonce;
        client_nonce[client]++;
        for (int attempt = 0; attempt < 4; attempt++) begin
            send_udp(client_port[client], encode_open(client));
            wait_response(client_port[client], response_timeout_ns, payload, arrived);
            if (!arrived) begin
                pc_retries++;
                continue;
            end
            decode_response(payload, TYPE_OPEN, status, session, number, nonce);
            if (nonce != client_nonce[client]) begin
                pc_fail($sformatf("client %0d: open-session answer with another nonce", client));
                continue;
            end
            if (status != ST_OK || number != 16'd1 || session == 16'd0) begin
                pc_fail($sformatf("client %0d: open session answered %s, session %0d, number %0d", client,
                                  status_name(status), session, number));
                return;
            end
            client_session[client] = session;
            client_number[client] = number;
            return;
        end
        pc_fail($sformatf("client %0d: no answer to open session", client));
    endtask

    // Sends the queued operations and repeats the request with the same number
    // while no answer comes.
    task automatic serve_access(input integer client, output bit [7:0] status, input integer retries,
                                input real limit_ns);
        bytes_t    payload;
        bit        arrived;
        bit [15:0] session;
        bit [15:0] number;
        bit [31:0] nonce;
        status = ST_NONE;
        pc_requests++;
        for (int attempt = 0; attempt <= retries; attempt++) begin
            if (attempt > 0)
                pc_retries++;
            send_udp(client_port[client], encode_access(client));
            wait_response(client_port[client], limit_ns, payload, arrived);
            if (!arrived)
                continue;
            last_response = payload;
            decode_response(payload, TYPE_ACCESS, status, session, number, nonce);
            if (status == ST_OK || status == ST_ERROR) begin
                if (session != client_session[client] || number != client_number[client])
                    pc_fail("answer carries another session or sequence number");
            end
            if (status == ST_OK)
                client_number[client]++;
            else if (status == ST_STALE)
                client_number[client] = number;
            return;
        end
    endtask

    // One process sends every request, so the request code exists once in the
    // compiled bench however many places ask for a request.
    integer   job_client[$];
    integer   job_retries[$];
    real      job_limit[$];
    bit       job_open[$];
    integer   jobs_posted;
    integer   jobs_done;
    bit [7:0] job_status;

    initial begin
        jobs_posted = 0;
        jobs_done = 0;
        forever begin
            wait (job_client.size() != 0);
            if (job_open[0])
                serve_open(job_client[0]);
            else
                serve_access(job_client[0], job_status, job_retries[0], job_limit[0]);
            void'(job_client.pop_front());
            void'(job_retries.pop_front());
            void'(job_limit.pop_front());
            void'(job_open.pop_front());
            jobs_done++;
        end
    end

    task automatic post_job(input integer client, input integer retries, input bit open,
                            input real limit_ns = 0.0);
        integer ticket;
        ticket = jobs_posted;
        jobs_posted++;
        job_client.push_back(client);
        job_retries.push_back(retries);
        job_limit.push_back(limit_ns > 0.0 ? limit_ns : response_timeout_ns);
        job_open.push_back(open);
        wait (jobs_done > ticket);
    endtask

    task automatic client_open(input integer client);
        post_job(client, 0, 1'b1);
    endtask

    // limit_ns shortens the wait for an answer that a reset is known to cut off
    task automatic transact(input integer client, output bit [7:0] status, input integer retries = 3,
                            input real limit_ns = 0.0);
        post_job(client, retries, 1'b0, limit_ns);
        status = job_status;
    endtask

    task automatic clear_ops();
        op_kind = {};
        op_address = {};
        op_data = {};
    endtask

    task automatic add_write(input bit [23:0] address, input bit [31:0] data);
        op_kind.push_back(OP_WRITE);
        op_address.push_back(address);
        op_data.push_back(data);
    endtask

    task automatic add_read(input bit [23:0] address);
        op_kind.push_back(OP_READ);
        op_address.push_back(address);
        op_data.push_back(32'd0);
    endtask

    // Sends the queued operations until each is done. The first operation that is
    // not done stops its request, so the refused ones are sent again in order.
    task automatic run_ops(input integer client, input string what, input integer rounds = 200);
        bit [7:0] status;
        integer   done;
        integer   busy;
        busy = 0;
        for (int round = 0; round < rounds && op_kind.size() != 0; round++) begin
            transact(client, status);
            if (status != ST_OK) begin
                pc_fail($sformatf("%s: request answered %s", what, status_name(status)));
                return;
            end
            done = 0;
            while (done < op_status.size() && op_status[done] == ST_OK)
                done++;
            if (done < op_status.size() && op_status[done] != ST_BUSY) begin
                pc_fail($sformatf("%s: 0x%06x answered %s", what, op_address[done], status_name(op_status[done])));
                done++;
            end
            for (int i = 0; i < done; i++) begin
                void'(op_kind.pop_front());
                void'(op_address.pop_front());
                void'(op_data.pop_front());
            end
            if (op_kind.size() != 0) begin
                busy++;
                #2000.0;
            end
        end
        if (op_kind.size() != 0)
            pc_fail($sformatf("%s: still busy after %0d requests", what, rounds));
        else if (busy != 0)
            $display("NOTE %s: done after %0d BUSY answers, at sample %0d", what, busy,
                     stream_started ? grid_now() - stream_origin : -1);
    endtask

    task automatic pc_write_file(input string path);
        integer    file;
        integer    count;
        bit [23:0] address;
        bit [31:0] data;
        integer    lines;
        file = $fopen(path, "r");
        if (file == 0) begin
            pc_fail($sformatf("%s not found", path));
            return;
        end
        lines = 0;
        clear_ops();
        while (!$feof(file)) begin
            count = $fscanf(file, "%h %h", address, data);
            if (count != 2)
                break;
            lines++;
            add_write(address, data);
            if (op_kind.size() == OPS_PER_REQUEST)
                run_ops(0, "setup");
        end
        $fclose(file);
        if (op_kind.size() != 0)
            run_ops(0, "setup");
        clear_ops();
        $display("NOTE %0d setup writes in %0d requests, %0d repeated", lines, pc_requests, pc_retries);
    endtask

    task automatic pc_write_checked(input bit [23:0] address, input bit [31:0] data);
        clear_ops();
        add_write(address, data);
        run_ops(0, $sformatf("write 0x%06x", address));
        clear_ops();
    endtask

    task automatic pc_read(input integer client, input bit [23:0] address, output bit [7:0] status,
                           output bit [31:0] value);
        clear_ops();
        add_read(address);
        transact(client, status);
        value = 0;
        if (status == ST_OK) begin
            status = op_status[0];
            value = op_result[0];
        end
        clear_ops();
    endtask

    task automatic pc_read_checked(input string name, output bit [31:0] value);
        bit [7:0] status;
        pc_read(0, address_of(name), status, value);
        if (status != ST_OK)
            pc_fail($sformatf("read of %s answered %s", name, status_name(status)));
    endtask

    // A reg_clk reset with a request waiting in the receive path as it ends: the
    // request is dropped with its frame or answered NO_SESSION.
    task automatic pc_reg_reset(input real length_ns);
`ifdef TB_PROBES
        bit [7:0]  status;
        bit [31:0] value;
        force `PROBE_REG_ARST = 1'b1;
        cut_frames_until = $realtime + length_ns + 20000.0;
        phy.cut_frames_until = cut_frames_until;
        #(length_ns / 2.0);
        fork
            pc_read(0, 24'h000000, status, value);
        join_none
        #(length_ns / 2.0);
        release `PROBE_REG_ARST;
        wait fork;
        if (status != ST_NO_SESSION && status != ST_NONE)
            pc_fail($sformatf("request across a reg_clk reset answered %s", status_name(status)));
        pc_read(0, 24'h000000, status, value);
        if (status != ST_NO_SESSION)
            pc_fail($sformatf("request after a reg_clk reset answered %s", status_name(status)));
        client_open(0);
`else
        pc_fail("a reg_clk reset needs the probe build");
`endif
    endtask

    // Reads of the block of a domain around its reset: ERROR while the domain is
    // in reset or waits for its replay, OK afterwards.
    task automatic domain_access_after_reset(input string domain);
        bit [7:0]  status;
        bit [31:0] value;
        bit [23:0] address;
        case (domain)
            "adc": address = address_of("DET_PULSES");
            "sys": address = address_of("PULSES");
            "sram": address = address_of("SRAM_WRITES");
            "mon": address = address_of("SUP_STATE");
            default: return;
        endcase
        for (int attempt = 0; attempt < 100; attempt++) begin
            pc_read(0, address, status, value);
            if (status == ST_OK)
                return;
            if (status != ST_ERROR) begin
                pc_fail($sformatf("read of 0x%06x after the %s reset answered %s", address, domain,
                                  status_name(status)));
                return;
            end
            #2000.0;
        end
        pc_fail($sformatf("0x%06x still refused 200 us after the %s reset", address, domain));
    endtask

`include "protocol_cases.svh"

    // descriptors against the model's pulses
    integer descriptors_checked;
    longint descriptor_origin;
    bit     descriptor_origin_known;

    initial begin
        descriptors_checked = 0;
        descriptor_origin = 0;
        descriptor_origin_known = 1'b0;
    end

    task automatic pc_finish();
        integer    length;
        bytes_t    payload;
        longint    origin;
        integer    index;
        bit [15:0] expected_number;
        longint    le;
        bit        first;
        first = 1'b1;
        origin = 0;
        index = 0;
        expected_number = 0;
        while (descriptor_lengths.size() != 0) begin
            length = descriptor_lengths.pop_front();
            payload = {};
            for (int i = 0; i < length; i++)
                payload.push_back(descriptor_bytes.pop_front());
            if (length != 24 || get16(payload, 0) != MAGIC || payload[2] != TYPE_DESCRIPTOR) begin
                pc_fail($sformatf("descriptor of %0d bytes not understood", length));
                continue;
            end
            if (check_descriptors && !first && get16(payload, 6) != expected_number)
                pc_fail($sformatf("descriptor number %0d after %0d", get16(payload, 6), expected_number - 1));
            expected_number = get16(payload, 6) + 1;
            le = longint'(get48(payload, 8));
            if (index >= model_le.size()) begin
                pc_fail($sformatf("descriptor for a pulse at timestamp %0d that the model has not", le));
                continue;
            end
            // the timestamp of ADC sample 0 is taken from the first descriptor
            if (first) begin
                origin = le - longint'(model_le[index]);
                descriptor_origin = origin;
                descriptor_origin_known = 1'b1;
                first = 1'b0;
            end
            if (!check_descriptors) begin
                index++;
                continue;
            end
            if (le - origin != model_le[index] || payload[14] != 8'(model_hop[index]) ||
                payload[15] != 8'(model_exp[index]) ||
                get16(payload, 16) != 16'(model_level[index]) || get16(payload, 18) != 16'(model_theta[index]) ||
                get32(payload, 20) != 32'(model_te[index] - model_le[index]))
                pc_fail($sformatf("descriptor %0d: le %0d hop %0d level %0d width %0d, the model has %0d %0d %0d %0d",
                                  get16(payload, 6), le - origin, payload[14], get16(payload, 16),
                                  get32(payload, 20), model_le[index], model_hop[index], model_level[index],
                                  model_te[index] - model_le[index]));
            descriptors_checked++;
            index++;
        end
        while (check_descriptors && index < model_le.size() && model_te[index] >= 0 &&
               model_te[index] + 200 < samples) begin
            pc_fail($sformatf("no descriptor for the pulse at %0d", model_le[index]));
            index++;
        end
        if (check_descriptors)
            $display("NOTE %0d descriptors checked", descriptors_checked);
    endtask
