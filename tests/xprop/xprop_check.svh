// Unknown-output bookkeeping

string output_names [$];
int    checked_cycles [string];
int    unknown_cycles [string];
int    first_unknown [string];
int    last_unknown [string];
int    last_sampled [string];
string view = "rtl";

initial begin
  void'($value$plusargs("view=%s", view));
  $timeformat(-9, 3, " ns", 0);
end

function automatic string pad(string text, int width);
  while (text.len() < width)
    text = {text, " "};
  return text;
endfunction

function automatic void declare(string name);
  if (!checked_cycles.exists(name)) begin
    output_names.push_back(name);
    checked_cycles[name] = 0;
    unknown_cycles[name] = 0;
    last_unknown[name] = -1;
  end
endfunction

// Sample one output in one cycle. Before EFFECT_CYCLES an unknown value is
// only noted, to give the cycle from which the output is known.
function automatic void sample(string name, int cycle, logic [63:0] value);
  declare(name);
  last_sampled[name] = cycle;
  if ($isunknown(value))
    last_unknown[name] = cycle;
  if (cycle < EFFECT_CYCLES)
    return;
  checked_cycles[name]++;
  if ($isunknown(value)) begin
    if (unknown_cycles[name] == 0) begin
      first_unknown[name] = cycle;
      $display("xprop: %s is unknown in cycle %0d (%0t), value %0h", name, cycle, $realtime, value);
    end
    unknown_cycles[name]++;
  end
endfunction

// Sample a field only in the cycles where its valid is high
function automatic void sample_when(string name, int cycle, logic valid, logic [63:0] value);
  declare(name);
  if (valid === 1'b1)
    sample(name, cycle, value);
endfunction

// Print the table and the verdict
function automatic void summarize(string level);
  string unknown_names = "";
  int failed = 0;
  $display("xprop: %s checked  unknown  known from  first unknown", pad("output", 20));
  foreach (output_names[index]) begin
    automatic string name = output_names[index];
    automatic string known = checked_cycles[name] == 0 ? "-"
                           : last_unknown[name] == last_sampled[name] ? "never"
                           : $sformatf("%0d", last_unknown[name] + 1);
    automatic string first = unknown_cycles[name] == 0 ? "-" : $sformatf("%0d", first_unknown[name]);
    $display("xprop: %s %7d  %7d  %10s  %s", pad(name, 20), checked_cycles[name], unknown_cycles[name], known,
             first);
    if (unknown_cycles[name] != 0) begin
      failed++;
      unknown_names = {unknown_names, " ", name};
    end
  end
  if (failed == 0)
    $display("XPROP PASS %s %s: %0d outputs, none unknown", level, view, output_names.size());
  else
    $error("XPROP FAIL %s %s: %0d of %0d outputs unknown:%s", level, view, failed, output_names.size(),
           unknown_names);
endfunction
