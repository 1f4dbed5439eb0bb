// Toggle counts of time windows

#include <cinttypes>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <fstream>
#include <memory>
#include <string>
#include <vector>

#include "verilated.h"
#include "verilated_syms.h"
#include MODEL_HEADER

struct Window {
    std::string name;
    double from_ns;
    double to_ns;
};

// Every net of the netlist module is public for reading, so its value can be
// compared after each time step. The counts of a bit are its toggles and its
// time high since the window opened.
class ToggleCounter {
public:
    bool attach(const VerilatedScope* scope) {
        for (const auto& entry : *scope->varsp()) {
            const VerilatedVar& variable = entry.second;
            const int width = variable.entBits();
            if (variable.udims() != 0 || width < 1 || width > 64) continue;
            Net net;
            net.name = entry.first;
            if (!net.name.empty() && net.name[0] == '\\') net.name = net.name.substr(1);
            while (!net.name.empty() && net.name.back() == ' ') net.name.pop_back();
            net.data = variable.datap();
            net.bytes = variable.vltype() == VLVT_UINT8 ? 1 : variable.vltype() == VLVT_UINT16 ? 2
                        : variable.vltype() == VLVT_UINT32 ? 4 : variable.vltype() == VLVT_UINT64 ? 8 : 0;
            if (net.bytes == 0) continue;
            net.width = width;
            net.msb = width > 1 ? variable.left(0) : 0;
            net.lsb = width > 1 ? variable.right(0) : 0;
            net.first_bit = toggles_.size();
            nets_.push_back(net);
            toggles_.resize(toggles_.size() + width, 0);
            high_.resize(toggles_.size(), 0);
            since_.resize(toggles_.size(), 0);
        }
        last_.assign(nets_.size(), 0);
        return !nets_.empty();
    }

    // Take the present values as the starting state
    void begin(uint64_t time) {
        opened_ = time;
        for (size_t index = 0; index < nets_.size(); index++) last_[index] = read(nets_[index]);
        std::fill(toggles_.begin(), toggles_.end(), 0);
        std::fill(high_.begin(), high_.end(), 0);
        std::fill(since_.begin(), since_.end(), time);
    }

    void sample(uint64_t time) {
        for (size_t index = 0; index < nets_.size(); index++) {
            const Net& net = nets_[index];
            const uint64_t value = read(net);
            uint64_t changed = value ^ last_[index];
            if (!changed) continue;
            while (changed) {
                const int bit = __builtin_ctzll(changed);
                const size_t slot = net.first_bit + bit;
                if (last_[index] >> bit & 1) high_[slot] += time - since_[slot];
                since_[slot] = time;
                toggles_[slot]++;
                changed &= changed - 1;
            }
            last_[index] = value;
        }
    }

    bool end(uint64_t time, const std::string& file, double units_per_ns) {
        std::FILE* out = std::fopen(file.c_str(), "w");
        if (!out) return false;
        std::fprintf(out, "duration_ns %.3f\n", (time - opened_) / units_per_ns);
        for (size_t index = 0; index < nets_.size(); index++) {
            const Net& net = nets_[index];
            for (int bit = 0; bit < net.width; bit++) {
                const size_t slot = net.first_bit + bit;
                uint64_t high = high_[slot];
                if (last_[index] >> bit & 1) high += time - since_[slot];
                if (net.width == 1) {
                    std::fprintf(out, "%s", net.name.c_str());
                } else {
                    const int label = net.msb >= net.lsb ? net.lsb + bit : net.lsb - bit;
                    std::fprintf(out, "%s[%d]", net.name.c_str(), label);
                }
                std::fprintf(out, " %" PRIu64 " %.3f\n", toggles_[slot], high / units_per_ns);
            }
        }
        return std::fclose(out) == 0;
    }

    size_t bits() const { return toggles_.size(); }
    uint64_t total_toggles() const {
        uint64_t sum = 0;
        for (uint64_t count : toggles_) sum += count;
        return sum;
    }

private:
    struct Net {
        std::string name;
        const void* data;
        int bytes;
        int width;
        int msb;
        int lsb;
        size_t first_bit;
    };

    static uint64_t read(const Net& net) {
        switch (net.bytes) {
        case 1: return *static_cast<const uint8_t*>(net.data);
        case 2: return *static_cast<const uint16_t*>(net.data);
        case 4: return *static_cast<const uint32_t*>(net.data);
        default: return *static_cast<const uint64_t*>(net.data);
        }
    }

    std::vector<Net> nets_;
    std::vector<uint64_t> last_;
    std::vector<uint64_t> toggles_;
    std::vector<uint64_t> high_;
    std::vector<uint64_t> since_;
    uint64_t opened_ = 0;
};

static std::string plusarg(VerilatedContext* context, const std::string& name) {
    const std::string match = context->commandArgsPlusMatch(name.c_str());
    return match.size() > name.size() + 1 ? match.substr(name.size() + 2) : std::string();
}

int main(int argc, char** argv) {
    const auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    const auto model = std::make_unique<MODEL>(context.get());
    const double units_per_ns = 1e-9 / std::pow(10.0, context->timeprecision());

    // Read the windows, one "name from_ns to_ns" a line, in time order
    std::vector<Window> windows;
    const std::string list_file = plusarg(context.get(), "windows");
    const std::string folder = plusarg(context.get(), "counts");
    ToggleCounter counter;
    if (!list_file.empty()) {
        std::ifstream list(list_file);
        if (!list || folder.empty()) {
            std::printf("power_window: +windows needs a readable list and +counts a folder\n");
            return 1;
        }
        Window window;
        while (list >> window.name >> window.from_ns >> window.to_ns) {
            if (window.to_ns <= window.from_ns || (!windows.empty() && window.from_ns < windows.back().to_ns)) {
                std::printf("power_window: window %s is empty or overlaps the one before\n", window.name.c_str());
                return 1;
            }
            windows.push_back(window);
        }

        // Find the netlist's nets
        const std::string scope_name = plusarg(context.get(), "scope").empty() ? "TOP.acq_chip_tb.dut"
                                                                                : plusarg(context.get(), "scope");
        const VerilatedScope* scope = context->scopeFind(scope_name.c_str());
        if (!scope || !scope->varsp() || !counter.attach(scope)) {
            std::printf("power_window: no public nets in scope %s\n", scope_name.c_str());
            return 1;
        }
        std::printf("power_window: %zu bits of %s counted in %zu windows\n", counter.bits(), scope_name.c_str(),
                    windows.size());
        std::fflush(stdout);
    }

    // Simulate, comparing the nets after each time step inside a window
    size_t next = 0;
    bool inside = false;
    while (!context->gotFinish()) {
        model->eval();
        const uint64_t now = context->time();
        if (inside) counter.sample(now);
        // A FIGURE line rounds its time to the nearest ns, so a window that ends with the
        // run may close up to half a nanosecond after the run's last step.
        if (inside && now + units_per_ns / 2 >= windows[next].to_ns * units_per_ns) {
            const std::string file = folder + "/" + windows[next].name + ".counts";
            if (!counter.end(now, file, units_per_ns)) {
                std::printf("power_window: cannot write %s\n", file.c_str());
                return 1;
            }
            std::printf("power_window: %s counted to %.0f ns, %" PRIu64 " toggles\n", windows[next].name.c_str(),
                        now / units_per_ns, counter.total_toggles());
            std::fflush(stdout);
            inside = false;
            next++;
        }
        if (!inside && next < windows.size() && now >= static_cast<uint64_t>(windows[next].from_ns * units_per_ns)) {
            counter.begin(now);
            std::printf("power_window: %s counted from %.0f ns\n", windows[next].name.c_str(), now / units_per_ns);
            std::fflush(stdout);
            inside = true;
        }
        if (!model->eventsPending()) break;
        context->time(model->nextTimeSlot());
    }
    model->final();
    if (next < windows.size()) {
        std::printf("power_window: the run ended before window %s closed\n", windows[next].name.c_str());
        return 1;
    }
    return context->gotFinish() ? 0 : 1;
}
