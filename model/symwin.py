# Symbol window model

WORDS = 4096
SYMBOLS = WORDS * 8
SPAN = 16

FIFO_WORDS = 2
FILL_MIN = FIFO_WORDS * 8 + SPAN // 2
FILL_MAX = SYMBOLS - 8 - SPAN

# Edges from a fetch decision to the FIFO write
FETCH_CYCLES = 7

MASK_SAMPLES = (1 << 32) - 1
MASK_SYMBOLS = (1 << 31) - 1
MASK_WORDS = (1 << 28) - 1


def signed31(value):
    value &= MASK_SYMBOLS
    return value - (1 << 31) if value >> 30 else value


class TpccSymwin:
    def __init__(self):
        self.memory = [0] * WORDS
        self.reset()

    def reset(self):
        # Write side
        self.ready = 0
        self.capture = (0, 0, 0)
        self.write_row = (0, 0, 0)
        self.write_bank = (0, 0, 0)
        self.words_accepted = 0
        self.words_written = 0

        # Sample count and enable
        self.samples = 0
        self.half_step = 0
        self.read_preset = 0
        self.run = 0
        self.loaded = 0
        self.took = 0

        # Read side
        self.read_index = 0
        self.fetch_word = 0
        self.fill = 0
        self.distance = 0
        self.issue = (0, 0)
        self.read_bank = (0, 0)
        self.read_latched = (0, 0, 0)
        self.read_data = 0
        self.read_fresh = 0
        self.row_data = 0
        self.return_data = 0
        self.meta = [(0, 0, 0)] * (FETCH_CYCLES - 1)
        self.fifo = [(0, 0, 0, 0) for _ in range(FIFO_WORDS)]

        # Outputs
        self.win_sym = 0
        self.win_sym_ok = 0
        self.sts_in_range = 0
        self.sts_fill = 0
        self.sts_muted = 0

    def outputs(self):
        return {
            "win_sym_tready": self.ready,
            "win_sym": self.win_sym,
            "win_sym_ok": self.win_sym_ok,
            "sts_in_range": self.sts_in_range,
            "sts_fill": self.sts_fill,
            "sts_muted": self.sts_muted,
            "sts_samples": self.samples,
        }

    def word_ok(self):
        distance = self.distance
        return 1 <= distance <= self.words_written

    def tick(self, inputs):
        slot_end = inputs["slot_ph"] == 1
        enable = inputs["cfg_enable"] & 1
        accept = (inputs["sym_tvalid"] & 1) and self.ready
        load = slot_end and enable and not self.run
        run_next = enable if slot_end else self.run
        take = 1 if (slot_end and self.run and inputs["shp_sym_take"] & 1) else 0

        # Count samples in phase 0 and preset the read index
        count = 1 if (inputs["slot_ph"] == 0 and inputs["smp_valid"] & 1) else 0
        samples_next = (self.samples + count) & MASK_SAMPLES
        half_step_next = count & self.samples & 1
        preset_next = ((self.samples >> 1) - (inputs["cfg_delay"] & 0xFFFF)) & MASK_SYMBOLS

        # Move the read index
        load_index = (self.read_preset + self.half_step) & MASK_SYMBOLS
        if load:
            read_index_next = load_index
        else:
            read_index_next = (self.read_index + take) & MASK_SYMBOLS

        # Decide a fetch and its valid bit
        ahead = (self.fetch_word - (self.read_index >> 3)) & 3
        fetch = slot_end and self.run and ahead < FIFO_WORDS
        ok = self.word_ok()
        if load:
            fetch_word_next = load_index >> 3
        else:
            fetch_word_next = (self.fetch_word + (1 if fetch else 0)) & MASK_WORDS

        issue_next = (1, self.fetch_word & (WORDS - 1)) if (fetch and ok) else (0, 0)
        if load:
            meta_next = [(0, 0, 0)] * len(self.meta)
        else:
            head = (1, 1 if ok else 0, self.fetch_word & 7) if fetch else (0, 0, 0)
            meta_next = [head] + self.meta[:-1]

        # Read the macro and merge the return bus. A read latched at the same
        # edge as a write to its address returns inverted data, so a valid bit
        # that let such a read through shows up as a wrong symbol.
        collision = self.read_bank[0] and self.write_bank[0] and self.read_bank[1] == self.write_bank[1]
        read_latched_next = (self.read_bank[0], self.read_bank[1], 1 if collision else 0)
        if self.read_latched[0]:
            read_data_next = self.memory[self.read_latched[1]]
            if self.read_latched[2]:
                read_data_next ^= 0xFFFFFFFF
        else:
            read_data_next = self.read_data
        row_next = self.read_data if self.read_fresh else 0
        return_next = self.row_data

        # Write the FIFO
        fifo_next = list(self.fifo)
        arrival = self.meta[-1]
        if load:
            fifo_next = [(0, 0, 0, 0) for _ in range(FIFO_WORDS)]
        elif arrival[0]:
            slot = arrival[2] & 1
            fifo_next[slot] = (1, arrival[1], arrival[2] >> 1, self.return_data)

        # Present the head symbol
        sym_next = self.win_sym
        sym_ok_next = self.win_sym_ok
        if slot_end:
            sym_next = 0
            sym_ok_next = 0
            if run_next and not load:
                position = (self.read_index + take) & 63
                full, word_ok, tag, data = self.fifo[(position >> 3) & 1]
                if full and word_ok and tag == position >> 4:
                    sym_next = (data >> (4 * (position & 7))) & 15
                    sym_ok_next = 1
        muted_next = 1 if (take and not self.win_sym_ok) else 0

        # Apply the write latched at the last edge
        if self.write_bank[0]:
            self.memory[self.write_bank[1]] = self.write_bank[2]

        # Move beats down the write tree
        if accept:
            capture_next = (1, self.words_accepted & (WORDS - 1), inputs["sym_tdata"] & 0xFFFFFFFF)
        else:
            capture_next = (0, 0, 0)
        write_row_next = self.capture
        write_bank_next = self.write_row
        words_accepted_next = (self.words_accepted + (1 if accept else 0)) & MASK_WORDS
        words_written_next = min(self.words_written + self.capture[0], WORDS)

        # Track fill and fetch distance
        fill_next = ((self.words_accepted << 3) - self.read_index) & MASK_SYMBOLS
        distance_next = (self.words_accepted - self.fetch_word) & MASK_WORDS

        # Hold sym_tready so that one more beat never takes the fill over the limit
        fill_ahead = (signed31(self.fill) + 8 * self.capture[0] + (8 if accept else 0)
                      - self.took - take)
        if not run_next:
            ready_next = 1
        elif load or self.loaded:
            ready_next = 0
        else:
            ready_next = 1 if fill_ahead + 8 <= FILL_MAX else 0

        # Report the fill
        fill = signed31(self.fill)
        fill_report = min(max(fill, 0), 0xFFFF)
        in_range = 1 if (self.run and not self.loaded and FILL_MIN <= fill <= FILL_MAX) else 0

        # Commit
        self.ready = ready_next
        self.capture = capture_next
        self.write_row = write_row_next
        self.write_bank = write_bank_next
        self.words_accepted = words_accepted_next
        self.words_written = words_written_next
        self.samples = samples_next
        self.half_step = half_step_next
        self.read_preset = preset_next
        self.run = run_next
        self.loaded = 1 if load else 0
        self.took = take
        self.read_index = read_index_next
        self.fetch_word = fetch_word_next
        self.fill = fill_next
        self.distance = distance_next
        self.read_bank = self.issue
        self.issue = issue_next
        self.read_fresh = self.read_latched[0]
        self.read_latched = read_latched_next
        self.read_data = read_data_next
        self.row_data = row_next
        self.return_data = return_next
        self.meta = meta_next
        self.fifo = fifo_next
        self.win_sym = sym_next
        self.win_sym_ok = sym_ok_next
        self.sts_muted = muted_next
        self.sts_fill = fill_report
        self.sts_in_range = in_range
