import os

from channel import block_bits, feedback_words
from dmap_model import Descriptor, Dmap

END, WAIT, WRITE, READ, POLL, SEND, FEEDBACK, SYNC = range(8)
DECODER, RESET, STALL, MEASURE, LABEL, SCAN, LOAD = range(8, 15)

SYNC_DET, SYNC_FB, SYNC_LLR, SYNC_CREDIT, SYNC_ACCESS, SYNC_RESET = (1 << k for k in range(6))

OKAY, SLVERR, DECERR, NONE, RACE = 0, 2, 3, 4, 5

ID = 0x000
VERSION = 0x004
CONTROL = 0x008
CREDIT = 0x00C
STATUS = 0x010
FRAME_ERR = 0x014
REC_SKIP = 0x018
REC_SHORT = 0x01C
FB_UNMATCHED = 0x020
FB_OVERRUN = 0x024
UPDATES = 0x028
COUNTERS = {FRAME_ERR: "FRAME_ERR", REC_SKIP: "REC_SKIP", REC_SHORT: "REC_SHORT",
            FB_UNMATCHED: "FB_UNMATCHED", FB_OVERRUN: "FB_OVERRUN", UPDATES: "UPDATES"}
STOP = 1 << 31
UPDATE_BUSY = 1 << 8
TABLE_RESET = 1024 | 127 << 16


def table(ctx):
    return 0x100 + 4 * ctx


def count(bank, entry, half):
    return 0x800 + 0x200 * bank + 8 * entry + 4 * half


def domain(addr):
    addr &= 0xFFC
    if addr in (ID, VERSION):
        return "cfg"
    if CONTROL <= addr <= UPDATES or 0x100 <= addr <= 0x17C or addr >= 0x800:
        return "core"
    return None


def strobe_mask(strobe):
    return sum(0xFF << (8 * k) for k in range(4) if strobe >> k & 1)


class Case:
    def __init__(self, name, scale_w, generator):
        self.name = name
        self.scale_w = scale_w
        self.generator = generator
        self.model = Dmap(scale_w)
        self.det = []
        self.llr = []
        self.fb = []
        self.script = []
        self.det_sent = 0
        self.fb_sent = 0
        self.waiting = []
        self.credit = 0
        self.stopped = 1
        self.releasing = set()

    def core_reset(self):
        self.model.core_reset()
        self.credit = 0
        self.stopped = 1
        self.releasing = set()

    # detector lines

    def beat(self, desc, word, idle=0):
        self.det.append("%04X_%X_%032X" % (idle, int(desc), word))
        opened = self.model.record_number, self.model.status["REC_SKIP"]
        out = self.model.push(desc, word)
        if self.releasing and opened != (self.model.record_number, self.model.status["REC_SKIP"]):
            raise RuntimeError("a record opens while buffers %s may still be updated" % sorted(self.releasing))
        if out is not None:
            flags = out.sog << 1 | out.rec
            self.llr.append("%X%X_%064X" % (flags, out.tag, out.data))
        return out

    def group(self, desc, data, idle=0, data_idle=0):
        self.beat(True, desc.pack(), idle)
        outs = self.flush(data_idle)
        self.waiting = list(data)
        return outs

    def flush(self, data_idle=0, beats=None):
        # push these only after the next descriptor, or they frame against the wrong group
        beats = len(self.waiting) if beats is None else beats
        outs = [self.beat(False, word, data_idle) for word in self.waiting[:beats]]
        self.waiting = self.waiting[beats:]
        return outs

    def tail(self, desc=None, idle=0):
        self.beat(True, (desc or Descriptor(prb=1)).pack(), idle)
        self.flush()

    def channel_group(self, channel, noise_scale=1.0, idle=0, data_idle=0, **fields):
        desc = channel.descriptor(noise_scale=noise_scale, **fields)
        data, re_bits = channel.group(desc)
        self.group(desc, data, idle, data_idle)
        return block_bits(desc, re_bits)

    def send(self, note=None):
        count = len(self.det) - self.det_sent
        if count:
            self.step(SEND, count, 0, note=note)
            self.det_sent = len(self.det)

    def send_range(self, first, count, note=None):
        self.step(SEND, count, 1 << 31 | first, note=note)

    # feedback lines

    def feedback(self, tag, bits=None, words=None):
        if words is None:
            words = feedback_words(bits)
        for word, last in words:
            counting = self.model.counting
            waiting = self.releasing | set(self.model.pending)
            if counting != tag & 3 and tag & 3 in waiting and self.model.buffers[tag & 3].tag == tag:
                raise RuntimeError("feedback for tag %d before its update ends" % tag)
            self.fb.append("0000_%X_%X_%08X" % (last, tag, word))
            self.model.feedback(tag, word, last)
            if counting not in (None, self.model.counting) and not self.model.hold:
                self.releasing.add(counting)
        count = len(self.fb) - self.fb_sent
        self.step(FEEDBACK, count, 0)
        self.fb_sent = len(self.fb)

    # script

    def step(self, op, a=0, b=0, c=0, d=0, note=None):
        line = "%02X_%06X_%08X_%08X_%08X" % (op, a & 0xFFFFFF, b & 0xFFFFFFFF,
                                             c & 0xFFFFFFFF, d & 0xFFFFFFFF)
        if note:
            line += " // " + note
        self.script.append(line)

    def wait(self, cycles):
        self.step(WAIT, cycles)

    def sync(self, bits=0):
        self.step(SYNC, bits)

    def label(self, number, note=None):
        self.step(LABEL, number, note=note)

    def decoder(self, size, drain=1, delay=1):
        self.step(DECODER, size, drain, delay)

    def stall(self, port, close=False, max_count=0, max_run=0):
        self.step(STALL, port | int(close) << 4, max_count, max_run)

    def measure(self, close):
        self.step(MEASURE, int(close))

    def reset(self, pins, phase=0, wait_det=False, background=False, before=0,
              offset=64, length=8, note=None):
        a = pins | phase << 2 | int(wait_det) << 3 | int(background) << 20
        self.step(RESET, a, before, offset, length, note=note)
        if pins & 1:
            self.core_reset()

    def scan_mode(self, on):
        self.step(SCAN, int(on))

    def load_start(self):
        self.step(LOAD, 0)

    def load_end(self, cycles):
        self.step(LOAD, 1, cycles)

    def end(self):
        self.step(END)

    # registers

    def value(self, addr):
        model = self.model
        addr &= 0xFFC
        if addr == ID:
            return 0x444D4150
        if addr == VERSION:
            return self.scale_w | 1 << 8
        if addr == CONTROL:
            return model.update_en | model.record_en << 1 | model.hold << 2
        if addr == CREDIT:
            return self.credit | self.stopped << 31
        if addr == STATUS:
            return model.read_status()
        if addr in COUNTERS:
            return model.status[COUNTERS[addr]]
        if 0x100 <= addr <= 0x17C:
            return model.read_table((addr - 0x100) >> 2)
        if addr >= 0x800:
            offset = addr - 0x800
            return model.read_count(offset >> 9, (offset >> 3) & 63, (offset >> 2) & 1)
        return 0

    def apply_write(self, addr, data, strobe):
        model = self.model
        addr &= 0xFFC
        mask = strobe_mask(strobe)
        if addr == CONTROL:
            word = (self.value(CONTROL) & ~mask) | (data & mask)
            held = list(model.pending)
            model.write_control(word & 1, word >> 1 & 1, word >> 2 & 1)
            if not model.hold:
                self.releasing.update(held)
        elif addr == CREDIT and strobe == 0xF:
            if data & STOP:
                self.stopped = 1
            else:
                self.credit = data & 0x3FF
                self.stopped = 0
        elif 0x100 <= addr <= 0x17C:
            word = (self.value(addr) & ~mask) | (data & mask)
            model.write_table((addr - 0x100) >> 2, word & 0xFFF, word >> 16 & 0x7F)

    def write(self, addr, data, strobe=0xF, resp=None, background=False, order=0,
              gap=0, ready=0, apply=None, note=None):
        if resp is None:
            resp = OKAY if domain(addr) else DECERR
        if apply is None:
            apply = resp == OKAY
        a = (addr & 0xFFF) | strobe << 12 | resp << 16 | int(background) << 20 | ready << 21
        self.step(WRITE, a, data, order | gap << 8, note=note)
        if apply:
            self.apply_write(addr, data, strobe)

    def read(self, addr, expect=None, mask=0xFFFFFFFF, resp=None, alt=None,
             background=False, ready=0, note=None):
        if resp is None:
            resp = OKAY if domain(addr) else DECERR
        if expect is None:
            expect = self.value(addr) if resp in (OKAY, RACE) else 0
        if addr & 0xFFC == STATUS and resp in (OKAY, RACE):
            self.check_released(mask)
        a = (addr & 0xFFF) | resp << 16 | int(alt is not None) << 19
        a |= int(background) << 20 | ready << 21
        self.step(READ, a, expect, mask, alt or 0, note=note)

    def poll(self, addr, expect, mask, reads=200):
        self.step(POLL, addr, expect, mask, reads)
        if addr & 0xFFC == STATUS and mask & UPDATE_BUSY and not expect & UPDATE_BUSY:
            self.releasing.clear()

    def check_released(self, mask):
        # the block keeps a counted buffer COUNTING until its update ends, which the model runs at
        # once, so STATUS must wait for the update engine before it shows such a buffer
        shown = mask & UPDATE_BUSY or any(mask >> 2 * b & 3 for b in self.releasing)
        if self.releasing and shown:
            raise RuntimeError("STATUS read while buffers %s may still be updated" % sorted(self.releasing))

    def status_mask(self):
        mask = 0x3FF | 1 << 10
        for b, buf in enumerate(self.model.buffers):
            if buf.state:
                mask |= 0xF << (16 + 4 * b)
        if self.model.pending:
            mask &= ~(1 << 8)
        return mask

    def read_status(self, note=None):
        self.read(STATUS, mask=self.status_mask(), note=note)

    def read_counters(self):
        for addr in COUNTERS:
            self.read(addr)

    # common sequences

    def start(self, credit=64, size=64, drain=1, delay=1):
        self.wait(100)
        self.decoder(size, drain, delay)
        self.write(CREDIT, credit)

    def recover(self, credit):
        self.write(CREDIT, STOP)
        self.sync(SYNC_CREDIT)
        self.write(CREDIT, credit)

    def quiesce(self, cycles=1200):
        self.sync(SYNC_DET | SYNC_FB | SYNC_LLR | SYNC_ACCESS)
        self.wait(cycles)
        if not self.model.hold:
            self.poll(STATUS, 0, 0x300)

    # files

    def files(self):
        head = "// generated by %s from the DMAP model (SCALE_W %d), case %s" % (
            self.generator, self.scale_w, self.name)
        return {"script.hex": self.script, "det.hex": self.det,
                "llr.hex": self.llr, "fb.hex": self.fb}, head

    def write_files(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        contents, head = self.files()
        sizes = {}
        for name, lines in contents.items():
            if len(lines) > 65536:
                raise ValueError("%s/%s has %d lines" % (self.name, name, len(lines)))
            text = "\n".join([head] + lines) + "\n"
            with open(os.path.join(folder, name), "w") as handle:
                handle.write(text)
            sizes[name] = (len(lines), len(text))
        return sizes
