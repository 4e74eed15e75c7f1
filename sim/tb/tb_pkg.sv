// DPI imports of the testbench support library
package tb_pkg;

    import "DPI-C" function void tb_setup(input string scope, input string model_path,
                                          input string output_path, input string corrupt);
    import "DPI-C" function void tb_plan(input string name);
    import "DPI-C" function void tb_report(input string name, input int pass, input string detail);
    import "DPI-C" function int tb_summary(input string reason);

    import "DPI-C" function void tb_set_result_target(input longint mac, input int ip,
                                                      input int port);
    import "DPI-C" function longint tb_host_mac();
    import "DPI-C" function int tb_host_ip();

    import "DPI-C" function void tb_payload_begin(input int opcode, input int sequence_number,
                                                  input int count);
    import "DPI-C" function void tb_payload_u8(input int value);
    import "DPI-C" function void tb_payload_u16(input int value);
    import "DPI-C" function void tb_payload_u32(input int value);
    import "DPI-C" function void tb_payload_set_version(input int version);
    import "DPI-C" function void tb_send_command(input int faults);
    import "DPI-C" function void tb_send_arp_request(input int target_ip);
    import "DPI-C" function void tb_set_locator_mac(input longint mac);
    import "DPI-C" function void tb_send_command_to(input longint mac, input int faults);

    import "DPI-C" function int tb_table_load(input string path);
    import "DPI-C" function int tb_table_crc();
    import "DPI-C" function longint tb_table_word(input int index);
    import "DPI-C" function int tb_table_prefix(input string path, input int count);
    import "DPI-C" function void tb_send_table_data(input int sequence_number, input int first,
                                                    input int count);

    import "DPI-C" function void tb_trace(input int on);
    import "DPI-C" function int tb_transmit_next();
    import "DPI-C" function int tb_transmit_byte(input int index);
    import "DPI-C" function void tb_receive_byte(input int value);
    import "DPI-C" function void tb_receive_end(input real time_ns, input real end_ns,
                                                input int line_error);
    import "DPI-C" function void tb_allow_bad_frames(input int allow);
    import "DPI-C" function int tb_bad_frames_allowed();
    import "DPI-C" function void tb_receive_integrity(input string name);

    import "DPI-C" function int tb_reply_present(input int sequence_number);
    import "DPI-C" function void tb_reply_flush();
    import "DPI-C" function int tb_reply_u32(input int sequence_number, input int offset);
    import "DPI-C" function int tb_reply_held();
    import "DPI-C" function int tb_reply_held_size(input int index);
    import "DPI-C" function int tb_reply_held_field(input int index, input int offset,
                                                    input int bytes);
    import "DPI-C" function void tb_expect_begin(input int opcode, input int sequence_number,
                                                 input int count, input int status);
    import "DPI-C" function void tb_expect_u16(input int value);
    import "DPI-C" function void tb_expect_u32(input int value);
    import "DPI-C" function int tb_expect_check(input string name, input int sequence_number);
    import "DPI-C" function int tb_arp_count();
    import "DPI-C" function int tb_arp_check(input string name);

    import "DPI-C" function int tb_result_count();
    import "DPI-C" function int tb_result_u32(input int index, input int offset);
    import "DPI-C" function int tb_result_u16(input int index, input int offset);
    import "DPI-C" function int tb_result_u8(input int index, input int offset);
    import "DPI-C" function real tb_result_time(input int index);
    import "DPI-C" function real tb_result_end_time(input int index);

    import "DPI-C" function int tb_scene_load(input string path);
    import "DPI-C" function int tb_scene_noise(input string path, input int width,
                                              input int height, input int seed);
    import "DPI-C" function int tb_scene_pixel(input int x, input int y);
    import "DPI-C" function int tb_render_scene(input string path, input int seed,
                                                input int width, input int height,
                                                input string part);
    import "DPI-C" function int tb_scene_flatten(input string source, input string path,
                                                 input int lines, input int seed);

    import "DPI-C" function void tb_sram_access(input real time_ns, input int address,
                                                input int write);
    import "DPI-C" function int tb_sram_count(input real from_ns, input real to_ns,
                                              input int kind);
    import "DPI-C" function int tb_sram_window(input real from_ns, input real to_ns,
                                               input int kind);
    import "DPI-C" function real tb_sram_window_time();

    import "DPI-C" function int tb_golden(input string name, input string scene_path,
                                          input string table_path, input int voted,
                                          input int frame, input int encoder, input int trigger,
                                          input int slot, input int flags, input int detect,
                                          input int thresh_low, input int thresh_high);
    import "DPI-C" function int tb_golden_found();
    import "DPI-C" function int tb_golden_refine_words();
    import "DPI-C" function int tb_check_result_packet(input string name, input int index);
    import "DPI-C" function int tb_check_edge_list(input string name, input int frame);
    import "DPI-C" function int tb_check_maps(input string name, input int frame, input int width,
                                              input int height);

    import "DPI-C" function void tb_readback_reference(input int frame, input int width,
                                                        input int height);
    import "DPI-C" function void tb_readback_clear();
    import "DPI-C" function int tb_readback_count();
    import "DPI-C" function int tb_readback_order(input int index);
    import "DPI-C" function int tb_reply_order(input int sequence_number);
    import "DPI-C" function int tb_result_order(input int index);
    import "DPI-C" function int tb_readback_check(input string name, input int sequence_number,
                                                  input int buffer, input int first,
                                                  input int count);

    import "DPI-C" function void tb_loopback_result();
    import "DPI-C" function void tb_loopback_reply(input int sequence_number, input int address,
                                                   input int value);
    import "DPI-C" function void tb_loopback_arp_reply();

    // Command packet faults
    localparam int FAULT_FCS = 1;
    localparam int FAULT_IP_CHECKSUM = 2;
    localparam int FAULT_IP_OPTIONS = 4;
    localparam int FAULT_FRAGMENT = 8;
    localparam int FAULT_PORT = 16;

    // SRAM traffic kinds: 2 region + write for one region, or these
    localparam int SRAM_IMAGE = 0, SRAM_EDGE_MAP = 1, SRAM_BIT_MAPS = 2, SRAM_EDGE_LIST = 3,
                   SRAM_TABLES = 4;
    localparam int SRAM_ALL = 100, SRAM_MAP_READS = 101;

endpackage
