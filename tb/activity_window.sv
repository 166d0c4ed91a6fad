module activity_window;

  // The simulation's main loop opens the activity record at activity_record(1) and closes it
  // at activity_record(0), so that the record spans the power window of +activity_load alone.
  import "DPI-C" function void activity_record(input int open);

  realtime start_ns = 0;
  realtime end_ns = 0;

  initial begin
    string load;
    string path;
    int file;
    if ($value$plusargs("activity_load=%s", load)) begin
      case (load)
        "workload", "half": begin
          wait (levanzo_mvm_tb.slope_done_ns[1] > 0);
          start_ns = levanzo_mvm_tb.slope_done_ns[1];
          activity_record(1);
          wait (levanzo_mvm_tb.cmd_done_ns[1] > 0);
          end_ns = levanzo_mvm_tb.cmd_done_ns[1];
          activity_record(0);
        end
        "idle": begin
          wait (levanzo_mvm_tb.idle_start_ns > 0);
          start_ns = levanzo_mvm_tb.idle_start_ns;
          activity_record(1);
          wait (levanzo_mvm_tb.idle_end_ns > 0);
          end_ns = levanzo_mvm_tb.idle_end_ns;
          activity_record(0);
        end
        default: $display("ACTIVITY ERROR: no power window for load %s", load);
      endcase
      if (end_ns > start_ns) begin
        $display("ACTIVITY window %0.3f to %0.3f ns", start_ns, end_ns);
        if ($value$plusargs("activity_window=%s", path)) begin
          file = $fopen(path, "w");
          $fwrite(file, "%0.3f %0.3f\n", start_ns, end_ns);
          $fclose(file);
        end
      end
    end
  end

endmodule

bind levanzo_mvm_tb activity_window u_activity_window ();
