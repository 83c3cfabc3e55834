// Unknown-output bookkeeping

string output_names [$];
bit    register_names [string];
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

// Sample one output in one cycle. Before cycle FIRST (EFFECT_CYCLES by
// default) an unknown value is only noted, to give the cycle from which the
// output is known.
function automatic void sample(string name, int cycle, logic [63:0] value, int first = EFFECT_CYCLES);
  declare(name);
  last_sampled[name] = cycle;
  if ($isunknown(value))
    last_unknown[name] = cycle;
  if (cycle < first)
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
  string counted;
  int failed = 0;
  int width = 20;
  foreach (output_names[index])
    if (output_names[index].len() > width)
      width = output_names[index].len();
  if (register_names.size() == 0)
    counted = $sformatf("%0d outputs", output_names.size());
  else
    counted = $sformatf("%0d outputs and %0d registers", output_names.size() - register_names.size(),
                        register_names.size());
  $display("xprop: %s checked  unknown  known from  first unknown", pad("output", width));
  foreach (output_names[index]) begin
    automatic string name = output_names[index];
    automatic string known = checked_cycles[name] == 0 ? "-"
                           : last_unknown[name] == last_sampled[name] ? "never"
                           : $sformatf("%0d", last_unknown[name] + 1);
    automatic string first = unknown_cycles[name] == 0 ? "-" : $sformatf("%0d", first_unknown[name]);
    $display("xprop: %s %7d  %7d  %10s  %s", pad(name, width), checked_cycles[name], unknown_cycles[name], known,
             first);
    if (unknown_cycles[name] != 0) begin
      failed++;
      unknown_names = {unknown_names, " ", name};
    end
  end
  if (failed == 0)
    $display("XPROP PASS %s %s: %s, none unknown", level, view, counted);
  else
    $error("XPROP FAIL %s %s: %0d of %s unknown:%s", level, view, failed, counted, unknown_names);
endfunction
