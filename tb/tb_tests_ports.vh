// ----------------------------------------------------------------------------
// tb_tests_ports.vh  Port, fault, reset and share tests
// ----------------------------------------------------------------------------

    task test_utlb_alias_copy;
        error("test not written");
    endtask

    task test_fault_all_ports;
        error("test not written");
    endtask

    task test_abandon_during_decouple;
        error("test not written");
    endtask

    task test_late_response_reused_id;
        error("test not written");
    endtask

    task test_token_share_bytes;
        error("test not written");
    endtask

    task test_host_reset_under_load;
        error("test not written");
    endtask

    task test_channel_reset_first_access;
        error("test not written");
    endtask

    task test_pll_a_loss;
        error("test not written");
    endtask

    task test_pll_b_loss;
        error("test not written");
    endtask
