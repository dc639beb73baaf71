# Notchback-DDT coverage exclusions: code that no sequence at the ports can reach

[[coverage.exclude]]
module = "cmac"
text = ["if (rounded[20] != rounded[19]) begin"]
reason = "the 20-bit Doppler saturation needs an accumulator of at least 2^35 - 2^15, and 16-bit pilots reach about 2^34.1 (Notchback-DDT design review, DR-15)"

[[coverage.exclude]]
module = "lane"
text = ["default: channel_word = '0;"]
reason = "history_banks drives ch_sel with 0, 1 or 2 only"

[[coverage.exclude]]
module = "result_store"
text = ["default: ;"]
reason = "the tracker writes only the five field codes 0 to 4"

[[coverage.exclude]]
module = "tracker"
text = ["default: state <= STATE_IDLE;"]
reason = "the twelve states leave four codes of the 4-bit state register unused, and no input leads to them"

[[coverage.exclude]]
module = "tracker"
text = ["end else if (last_lane) begin"]
reason = "LANES = 2 divides the 24 items evenly, so every lane of every pass has an item"

[[coverage.exclude]]
module = "mbist"
text = ["cycles <= (count == 16'hFFFF) ? count : count + 16'd1;"]
reason = "the count restarts at 1 with every run, and a run of all four rounds ends after 20,495 cycles, so it never reaches 16'hFFFF by the drain"
