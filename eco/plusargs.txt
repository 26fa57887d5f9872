+test=registers
