"""Register-port master"""

from harness import BenchError, idle_cfg_inputs


class Transfer:
    def __init__(self, write, address, data):
        self.write = write
        self.address = address
        self.data = data
        self.rdata = None
        self.done = False
        self.dropped = False
        self.start = None
        self.ack_cycle = None


class RegisterPort:
    def __init__(self, harness):
        self.h = harness
        self.queue = []
        self.active = None
        self.reset_left = 0
        self.gap = 0
        self.gap_left = 0
        self.completed = []
        self.reset_end = None
        self.closing = None
        self.tamper = None

    def write(self, address, data):
        transfer = Transfer(1, address, data)
        self.queue.append(transfer)
        return transfer

    def read(self, address):
        transfer = Transfer(0, address, 0)
        self.queue.append(transfer)
        return transfer

    def reset(self, cycles):
        """Hold cfg_rst_n low for this many cfg_clk cycles from the next one."""
        self.reset_left = cycles

    def busy(self):
        return self.active is not None or bool(self.queue)

    def drive(self, m):
        inputs = idle_cfg_inputs()
        if self.reset_left > 0:
            self.reset_left -= 1
            inputs["cfg_rst_n"] = 0
            # A transfer cut by the reset may or may not be performed. Its acknowledge can still show in
            # cycles a + 1 and a + 2, before the reset acts, when it had already crossed.
            if self.active is not None:
                self.closing = self.active
                self.closing.dropped = True
                self.closing.done = True
                self.active = None
            # The port takes a request again from cycle r + 2
            if self.reset_left == 0:
                self.reset_end = m + 1
                self.gap_left = 2
            return inputs
        if self.active is None and self.queue:
            if self.gap_left > 0:
                self.gap_left -= 1
                return inputs
            self.active = self.queue.pop(0)
            self.active.start = m
        if self.active is not None:
            inputs.update(cfg_req=1, cfg_we=self.active.write, cfg_addr=self.active.address,
                          cfg_wdata=self.active.data)
            # Change the fields after the first cycle, against the port rule
            if self.tamper is not None and m > self.active.start:
                self.tamper(inputs)
        elif self.gap_left > 0:
            self.gap_left -= 1
        return inputs

    def observe(self, m, outputs):
        if outputs["cfg_ack"] is None:
            if self.active is not None:
                raise BenchError("register port: cfg_ack unknown during a transfer in cfg_clk cycle %d" % m)
            return
        if outputs["cfg_ack"] and self.active is None and self.closing is not None:
            self.closing.dropped = False
            self.closing.rdata = outputs["cfg_rdata"]
            self.closing.ack_cycle = m
            self.closing = None
            return
        if self.reset_left == 0 and self.reset_end is not None and m > self.reset_end:
            self.closing = None
        if outputs["cfg_ack"]:
            if self.active is None:
                raise BenchError("register port: cfg_ack with no transfer in cfg_clk cycle %d" % m)
            self.active.rdata = outputs["cfg_rdata"]
            self.active.done = True
            self.active.ack_cycle = m
            self.completed.append(self.active)
            self.active = None
            self.gap_left = self.gap
