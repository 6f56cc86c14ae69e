// ----------------------------------------------------------------------------
// tb_tests_link.vh  RGMII link tests
// ----------------------------------------------------------------------------

    task test_link_read_write;
        error("test not written");
    endtask

    task test_link_full_rate;
        error("test not written");
    endtask

    task test_link_lost_frame;
        error("test not written");
    endtask

    task test_link_lost_ack;
        error("test not written");
    endtask

    task test_link_crc_error;
        error("test not written");
    endtask

    task test_link_duplicate_frame;
        error("test not written");
    endtask

    task test_link_replay_timeout;
        error("test not written");
    endtask

    task test_link_drop_midtraffic;
        error("test not written");
    endtask

    task test_link_drop_all_missing;
        error("test not written");
    endtask

    task test_link_drop_low_share;
        error("test not written");
    endtask

    task test_link_rx_hold;
        error("test not written");
    endtask

    task test_link_tx_hold;
        error("test not written");
    endtask

    task test_link_page_cross_stream;
        error("test not written");
    endtask

    task test_link_session_old_frames;
        error("test not written");
    endtask

    task test_link_session_seq0;
        error("test not written");
    endtask
