// ----------------------------------------------------------------------------
// tb_tests_trace.vh  Trace capture tests
// ----------------------------------------------------------------------------

    task test_trace_fault_trigger;
        error("test not written");
    endtask

    task test_trace_early_trigger;
        error("test not written");
    endtask

    task test_trace_wrap;
        error("test not written");
    endtask

    task test_trace_force;
        error("test not written");
    endtask

    task test_trace_rearm;
        error("test not written");
    endtask

    task test_trace_live_readback;
        error("test not written");
    endtask

    task test_trace_sparse_order;
        error("test not written");
    endtask
