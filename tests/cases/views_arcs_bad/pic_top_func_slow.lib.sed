# soft_ready without its setup and hold arcs, though flat timing has paths from it to clk registers
/^    pin("soft_ready") {$/,/^    }$/{/^      timing() {$/,/^      }$/d}
