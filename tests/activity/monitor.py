#!/usr/bin/env python3
# Activity monitor from an activity map

import argparse
import sys
from pathlib import Path

from activity_map import BYPASS, bypass_sources, check_rtl, load

SHOWN = 5


def concatenation(module, paths, suffix=""):
    return "{" + ", ".join(f"{module}.{path}{suffix}" for path in paths) + "}"


def mask(indices, width):
    bits = ["1" if index in indices else "0" for index in reversed(range(width))]
    return f"{width}'b{''.join(bits)}"


def gate_part(level, add):
    module = level["module"]
    gate_names = list(level["gates"])
    sources = sorted({source for gate in level["gates"].values()
                      for source in gate["tolerated"]["after"] + gate["withheld"]["read_by"]} - set(gate_names))
    clock_names = gate_names + sources
    clocks = len(clock_names)

    add(f"    localparam int GATES = {len(gate_names)};")
    add(f"    localparam int CLOCKS = {clocks};")
    add("")
    add("    wire [CLOCKS-1:0]  gated_clock;")
    add("    longint            rises [CLOCKS];")
    add("    longint            rises_seen [CLOCKS];")
    add("    bit [CLOCKS-1:0]   opened;")
    add("    bit [CLOCKS-1:0]   opened_before = '0;")
    add("    bit [GATES-1:0]    changed;")
    add("    bit [GATES-1:0]    excused;")
    add("    bit [GATES-1:0]    high_before = '0;")
    add("    longint            edges [GATES];")
    add("    longint            required [GATES];")
    add("    longint            tolerated [GATES];")
    add("    longint            unneeded [GATES];")
    add("    longint            shown_cycle [GATES][SHOWN];")
    add("    realtime           shown_time [GATES][SHOWN];")
    add("    bit [GATES-1:0]    stale = '0;")
    add("    bit [GATES-1:0]    stale_before;")
    add("    bit [GATES-1:0]    withheld_now;")
    add("    bit [GATES-1:0]    read_now;")
    add("    bit [GATES-1:0]    disagreed_now;")
    add("    longint            withheld [GATES];")
    add("    longint            read [GATES];")
    add("    longint            disagreed [GATES];")
    add("    longint            withheld_cycle [GATES][SHOWN];")
    add("    realtime           withheld_time [GATES][SHOWN];")
    add("    longint            read_cycle [GATES][SHOWN];")
    add("    realtime           read_time [GATES][SHOWN];")
    add("")

    # gated clocks
    add("    // gated clocks, the checked gates first")
    for index, name in enumerate(clock_names):
        add(f"    assign gated_clock[{index}] = {module}.{name}.gated_clock;")
    add("")
    add("    // count each gated clock's rises")
    for index in range(clocks):
        add(f"    always @(posedge gated_clock[{index}]) rises[{index}]++;")
    add("")

    # register state
    add("    // registers behind each gate")
    for index, name in enumerate(gate_names):
        registers = concatenation(module, level["gates"][name]["registers"])
        add(f"    wire  [$bits({registers})-1:0] state_{index} = {registers};")
        add(f"    logic [$bits({registers})-1:0] state_before_{index};")
        bypass = concatenation(module, level["gates"][name]["registers"], BYPASS)
        add(f"    wire  [$bits({registers})-1:0] bypass_{index} = {bypass};")
    add("")

    def sample(add):
        for index, name in enumerate(gate_names):
            add(f"        state_before_{index} = state_{index};")
            signals = level["gates"][name]["tolerated"]["while"]
            if signals:
                add(f"        high_before[{index}] = |{concatenation(module, signals)};")

    def judge(add):
        add("        // edges of each gate")
        add("        stale_before = stale;")
        add("        for (int index = 0; index < CLOCKS; index++) begin")
        add("            opened[index] = rises[index] != rises_seen[index];")
        add("            rises_seen[index] = rises[index];")
        add("        end")
        for index, name in enumerate(gate_names):
            tolerated = level["gates"][name]["tolerated"]
            terms = []
            if tolerated["while"]:
                terms.append(f"high_before[{index}]")
            if tolerated["after"]:
                indices = {clock_names.index(source) for source in tolerated["after"]}
                terms.append(f"(|(opened_before & {mask(indices, clocks)}))")
            if tolerated.get("reset"):
                terms.append("in_reset")
            if tolerated.get("after_reset"):
                terms.append(f"(since_release >= 1 && since_release <= {int(tolerated['after_reset'])})")
            excuse = " || ".join(terms) or "1'b0"
            add(f"        changed[{index}] = state_{index} != state_before_{index};")
            add(f"        excused[{index}] = {excuse};")
            add(f"        stale[{index}] = !in_reset && bypass_{index} != state_{index};")
            add(f"        withheld_now[{index}] = !opened[{index}] && stale[{index}];")
            add(f"        disagreed_now[{index}] = opened[{index}] && bypass_{index} != state_{index};")
            readers = level["gates"][name]["withheld"]["read_by"]
            if readers:
                indices = {clock_names.index(reader) for reader in readers}
                add(f"        read_now[{index}] = stale_before[{index}] && |(opened & {mask(indices, clocks)});")
            else:
                add(f"        read_now[{index}] = 1'b0;")
        add("        for (int gate = 0; gate < GATES; gate++) if (opened[gate]) begin")
        add("            edges[gate]++;")
        add("            if (changed[gate])")
        add("                required[gate]++;")
        add("            else if (excused[gate])")
        add("                tolerated[gate]++;")
        add("            else begin")
        add("                if (unneeded[gate] < SHOWN) begin")
        add("                    shown_cycle[gate][unneeded[gate]] = cycles;")
        add("                    shown_time[gate][unneeded[gate]] = $realtime;")
        add("                end")
        add("                unneeded[gate]++;")
        add("            end")
        add("        end")
        add("        for (int gate = 0; gate < GATES; gate++) begin")
        add("            if (withheld_now[gate]) begin")
        add("                if (withheld[gate] < SHOWN) begin")
        add("                    withheld_cycle[gate][withheld[gate]] = cycles;")
        add("                    withheld_time[gate][withheld[gate]] = $realtime;")
        add("                end")
        add("                withheld[gate]++;")
        add("            end")
        add("            if (read_now[gate]) begin")
        add("                if (read[gate] < SHOWN) begin")
        add("                    read_cycle[gate][read[gate]] = cycles;")
        add("                    read_time[gate][read[gate]] = $realtime;")
        add("                end")
        add("                read[gate]++;")
        add("            end")
        add("            disagreed[gate] += disagreed_now[gate];")
        add("        end")
        add("        opened_before = opened;")
        add("")

    def start(add):
        add("        for (int index = 0; index < CLOCKS; index++) begin")
        add("            rises[index] = 0;")
        add("            rises_seen[index] = 0;")
        add("        end")
        add("        for (int gate = 0; gate < GATES; gate++) begin")
        add("            edges[gate] = 0;")
        add("            required[gate] = 0;")
        add("            tolerated[gate] = 0;")
        add("            unneeded[gate] = 0;")
        add("            withheld[gate] = 0;")
        add("            read[gate] = 0;")
        add("            disagreed[gate] = 0;")
        add("        end")

    def report(add):
        add("        for (int gate = 0; gate < GATES; gate++) begin")
        add("            $fwrite(file, \"ACTIVITY GATE %s %s edges=%0d required=%0d tolerated=%0d unneeded=%0d shown=\",")
        add("                    where, gate_name(gate), edges[gate], required[gate], tolerated[gate], unneeded[gate]);")
        add("            for (int shown = 0; shown < SHOWN && shown < unneeded[gate]; shown++) begin")
        add("                if (shown > 0)")
        add("                    $fwrite(file, \",\");")
        add("                $fwrite(file, \"%0d@%0.3fus\", shown_cycle[gate][shown], shown_time[gate][shown] / 1000.0);")
        add("            end")
        add("            $fwrite(file, \" withheld=%0d read=%0d disagreed=%0d withheld_shown=\",")
        add("                    withheld[gate], read[gate], disagreed[gate]);")
        add("            for (int shown = 0; shown < SHOWN && shown < withheld[gate]; shown++) begin")
        add("                if (shown > 0)")
        add("                    $fwrite(file, \",\");")
        add("                $fwrite(file, \"%0d@%0.3fus\", withheld_cycle[gate][shown], withheld_time[gate][shown] / 1000.0);")
        add("            end")
        add("            $fwrite(file, \" read_shown=\");")
        add("            for (int shown = 0; shown < SHOWN && shown < read[gate]; shown++) begin")
        add("                if (shown > 0)")
        add("                    $fwrite(file, \",\");")
        add("                $fwrite(file, \"%0d@%0.3fus\", read_cycle[gate][shown], read_time[gate][shown] / 1000.0);")
        add("            end")
        add("            $fwrite(file, \"\\n\");")
        add("        end")

    names = ["    function automatic string gate_name(int gate);", "        case (gate)"]
    names += [f'            {index}: return "{name}";' for index, name in enumerate(gate_names)]
    names += ['            default: return "";', "        endcase", "    endfunction", ""]
    return sample, judge, start, report, names


def bank_part(level, add):
    module = level["module"]
    pins = level["pins"]
    sample_lines, judge_lines, report_lines = [], [], []

    for bank, (name, macro) in enumerate(level["banks"].items()):
        path = f"{module}.{macro}"
        add(f"    // bank {name}")
        add(f"    wire    enable_{bank} = {path}.A_MEN;")
        add(f"    wire    write_{bank} = {path}.A_WEN;")
        add(f"    longint idle_{bank} = 0;")
        add(f"    longint accesses_{bank} = 0;")
        add(f"    longint writes_{bank} = 0;")
        for pin in pins:
            signal = f"{path}.{pin}"
            add(f"    wire  [$bits({signal})-1:0] pin_{bank}_{pin} = {signal};")
            add(f"    logic [$bits({signal})-1:0] before_{bank}_{pin};")
            add(f"    logic [$bits({signal})-1:0] toggles_{bank}_{pin};")
            add(f"    logic [$bits({signal})-1:0] pending_{bank}_{pin} = '0;")
            add(f"    longint idle_edges_{bank}_{pin} = 0;")
            add(f"    longint needed_{bank}_{pin} = 0;")
            add(f"    longint unneeded_{bank}_{pin} = 0;")
        add("")

        for pin in pins:
            sample_lines.append(f"        before_{bank}_{pin} = pin_{bank}_{pin};")

        judge = judge_lines.append
        judge(f"        // bank {name}")
        for pin in pins:
            judge(f"        toggles_{bank}_{pin} = pin_{bank}_{pin} ^ before_{bank}_{pin};")
        judge(f"        if (enable_{bank} !== 1'b1) begin")
        judge(f"            idle_{bank}++;")
        for pin, rule in pins.items():
            toggles, pending = f"toggles_{bank}_{pin}", f"pending_{bank}_{pin}"
            judge(f"            idle_edges_{bank}_{pin} += $countones({toggles});")
            if rule["rule"] == "low":
                # pending holds the bits that moved since the last access
                first_fall = f"(before_{bank}_{pin} & ~pin_{bank}_{pin} & ~{pending})"
                judge(f"            needed_{bank}_{pin} += $countones({first_fall});")
                judge(f"            unneeded_{bank}_{pin} += $countones({toggles} & ~{first_fall});")
                judge(f"            {pending} |= {toggles};")
            else:
                judge(f"            unneeded_{bank}_{pin} += 2 * $countones({toggles} & {pending});")
                judge(f"            {pending} ^= {toggles};")
        judge("        end else begin")
        judge(f"            accesses_{bank}++;")
        judge(f"            writes_{bank} += write_{bank} === 1'b1;")
        for pin, rule in pins.items():
            toggles, pending = f"toggles_{bank}_{pin}", f"pending_{bank}_{pin}"
            if rule["rule"] == "low":
                judge(f"            {pending} = '0;")
                continue
            judge(f"            unneeded_{bank}_{pin} += $countones({toggles} & {pending});")
            judge(f"            {pending} &= ~{toggles};")
            used = "1'b1" if rule["rule"] == "access" else f"write_{bank} === 1'b1"
            judge(f"            if ({used}) begin")
            judge(f"                needed_{bank}_{pin} += $countones({pending});")
            judge(f"                {pending} = '0;")
            judge("            end")
        judge("        end")
        judge("")

        lines = report_lines.append
        lines(f'        $fwrite(file, "ACTIVITY BANK %s {name} idle=%0d accesses=%0d writes=%0d\\n", where,')
        lines(f"                idle_{bank}, accesses_{bank}, writes_{bank});")
        for pin, rule in pins.items():
            if rule["rule"] != "low":
                # an edge that waits for a use that never comes was not needed
                lines(f"        unneeded_{bank}_{pin} += $countones(pending_{bank}_{pin});")
            lines(f'        $fwrite(file, "ACTIVITY PIN %s {name} {pin} idle_edges=%0d needed=%0d unneeded=%0d\\n",')
            lines(f"                where, idle_edges_{bank}_{pin}, needed_{bank}_{pin}, unneeded_{bank}_{pin});")
    return sample_lines, judge_lines, report_lines


def level_monitor(level, source, report):
    module = level["module"]
    lines = []
    add = lines.append

    add(f"// Written by tests/activity/monitor.py from {source}. Do not edit.")
    add("")
    add(f"module activity_{module};")
    add("")
    add(f"    localparam int SHOWN = {SHOWN};")
    add("")
    add(f"    wire    clock = {module}.{level['clock']};")
    add(f"    wire    reset_n = {module}.{level['reset_n']};")
    add("    string  where;")
    add("    integer file;")
    add("    longint cycles = 0;")
    add("    longint reset_cycles = 0;")
    add("    longint since_release = 0;")
    add("    bit     sampled = 1'b0;")
    add("    bit     reset_before;")
    add("    bit     reset_fell = 1'b0;")
    add("    bit     in_reset;")
    gate_sample, gate_judge, gate_start, gate_report, names = gate_part(level, add)
    bank_sample, bank_judge, bank_report = bank_part(level, add)
    lines += names

    add("    always @(negedge reset_n) reset_fell = 1'b1;")
    add("")
    add("    // Take the state that the next edge sees. Nothing in the core domain")
    add("    // moves between a falling edge and the next rising edge.")
    add("    task automatic take_sample();")
    add("        reset_before = reset_n !== 1'b1;")
    add("        reset_fell = 1'b0;")
    gate_sample(add)
    lines += bank_sample
    add("        sampled = 1'b1;")
    add("    endtask")
    add("")
    add("    initial begin")
    add('        where = $sformatf("%m");')
    gate_start(add)
    add("        #1ps;")
    add("        take_sample();")
    add("    end")
    add("")
    add("    // Judge each rising edge half a cycle later, when its gated clocks have")
    add("    // risen and its registers have loaded.")
    add("    always @(negedge clock) if (sampled) begin")
    add("        cycles++;")
    add("        in_reset = reset_before || reset_fell;")
    add("        since_release = in_reset ? 0 : since_release + 1;")
    add("        reset_cycles += in_reset;")
    add("")
    gate_judge(add)
    lines += bank_judge
    add("        take_sample();")
    add("    end")
    add("")
    add("    final begin")
    add(f'        file = $fopen("{report}", "a");')
    add('        $fwrite(file, "ACTIVITY LEVEL %s module=%s cycles=%0d reset_cycles=%0d\\n", where,')
    add(f'                "{module}", cycles, reset_cycles);')
    gate_report(add)
    lines += bank_report
    add('        $fwrite(file, "ACTIVITY END %s\\n", where);')
    add("        $fclose(file);")
    add("    end")
    add("")
    add("endmodule")
    add("")
    add(f"bind {module} activity_{module} u_activity ();")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the activity monitor of every level of an activity map.")
    parser.add_argument("map")
    parser.add_argument("--rtl", required=True, help="RTL folder that the monitor watches")
    parser.add_argument("--base-rtl", required=True, help="RTL folder of the release before the gates")
    parser.add_argument("--report", required=True, help="file that the monitor appends its counts to")
    parser.add_argument("--bypass-rtl", required=True,
                        help="folder for the copy of the RTL with a bypass copy of every gated register")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        _, levels = load(arguments.map)
        added = check_rtl(levels, arguments.rtl, arguments.base_rtl)
        files, copied = bypass_sources(levels, arguments.rtl, arguments.base_rtl)
    except (OSError, ValueError, KeyError) as problem:
        print(f"monitor: ERROR {arguments.map}:\n{problem}")
        sys.exit(1)
    print(f"monitor: {len(added)} clock gates new in {arguments.rtl}: "
          + ", ".join(f"{module}.{instance}" for module, instance in added))

    # write only changed files, so that the bench is not built again for nothing
    folder = Path(arguments.bypass_rtl)
    folder.mkdir(parents=True, exist_ok=True)
    for stale in set(path.name for path in folder.glob("*.v")) - set(files):
        (folder / stale).unlink()
    for name, text in files.items():
        if not (folder / name).exists() or (folder / name).read_text() != text:
            (folder / name).write_text(text)
    print(f"monitor: {folder}, the RTL with {len(copied)} blocks of {arguments.base_rtl} loading bypass copies of "
          f"{sum(len(registers) for _, registers in copied)} gated registers")

    lines = ["// Clock gate and SRAM input activity", "", "`timescale 1ns/1ps", ""]
    for level in levels:
        lines += level_monitor(level, arguments.map, arguments.report) + [""]
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    if not out.exists() or out.read_text() != "\n".join(lines):
        out.write_text("\n".join(lines))
    gates = sum(len(level["gates"]) for level in levels)
    banks = sum(len(level["banks"]) for level in levels)
    print(f"monitor: {arguments.out}, {gates} gates and {banks} banks in {len(levels)} levels")


if __name__ == "__main__":
    main()
