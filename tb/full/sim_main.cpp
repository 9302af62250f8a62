// ---------------------------------------------------------------------------
// sim_main.cpp : simulation loop with resumable process checkpoints
// ---------------------------------------------------------------------------
// Verilator refuses --savable together with --timing, so the loop saves the
// whole process image instead. A checkpoint holds every private writable
// mapping, the program break and the open files. It can only be restored
// into the same binary with the same memory layout, so the program always
// runs with address randomization off and checks the binary, its inputs and
// the layout before it restores anything.
#include "verilated.h"
#include "Vtb_full.h"

#include <algorithm>
#include <chrono>
#include <csignal>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <dirent.h>
#include <fcntl.h>
#include <string>
#include <sys/mman.h>
#include <sys/personality.h>
#include <sys/stat.h>
#include <sys/syscall.h>
#include <unistd.h>

namespace {

// ===========================================================================
// Layout
// ===========================================================================
// The restore area is mapped at the same fixed address in every run and is
// never saved. It holds the stack and the buffers of the save and restore
// code, so neither touches the heap while the image is read or written.
constexpr uintptr_t AREA_BASE   = 0x600000000000ull;
constexpr size_t    AREA_STACK  = 1u << 20;
constexpr size_t    AREA_BUFFER = 8u << 20;
constexpr size_t    AREA_FILES  = 64;
constexpr size_t    PAGE        = 4096;
constexpr int       IMAGE_FD    = 1000;
constexpr uint64_t  VERSION     = 1;

struct Header {
    char     magic[8];
    uint64_t version;
    uint64_t exe_hash;
    uint64_t input_hash;
    uint64_t layout_hash;
    uint64_t brk;
    uint64_t files;
    double   run_seconds;
    uint64_t sim_time;
};

struct FileRecord {
    int32_t  fd;
    int32_t  flags;
    uint64_t offset;
    char     path[1024];
};

struct RegionRecord {
    uint64_t start;
    uint64_t end;
    uint32_t prot;
    uint32_t heap;
};

struct Area {
    unsigned char stack[AREA_STACK];
    char          buffer[AREA_BUFFER];
    FileRecord    files[AREA_FILES];
    Header        header;
    char          image_path[1024];
};

Area* area = nullptr;

// Restored with the image
void*    jump_buffer[5];
double   saved_run_seconds = 0.0;
double   run_base          = 0.0;
double   run_anchor        = 0.0;
uint64_t exe_hash_value    = 0;
uint64_t input_hash_value  = 0;

volatile sig_atomic_t stop_requested = 0;

double steady_now()
{
    using clock = std::chrono::steady_clock;
    return std::chrono::duration<double>(clock::now().time_since_epoch()).count();
}

// ===========================================================================
// Raw system calls
// ===========================================================================
// The restore code overwrites the C library's own data, so it calls the
// kernel directly and never touches errno or a lock.
long raw_call(long number, long a = 0, long b = 0, long c = 0, long d = 0, long e = 0, long f = 0)
{
    long result;
    register long r10 __asm__("r10") = d;
    register long r8 __asm__("r8")   = e;
    register long r9 __asm__("r9")   = f;
    __asm__ volatile("syscall"
                     : "=a"(result)
                     : "a"(number), "D"(a), "S"(b), "d"(c), "r"(r10), "r"(r8), "r"(r9)
                     : "rcx", "r11", "memory");
    return result;
}

bool raw_read_all(int fd, void* to, size_t length)
{
    char* place = static_cast<char*>(to);
    while (length > 0) {
        long count = raw_call(SYS_read, fd, reinterpret_cast<long>(place), static_cast<long>(length));
        if (count <= 0)
            return false;
        place += count;
        length -= static_cast<size_t>(count);
    }
    return true;
}

bool raw_write_all(int fd, const void* from, size_t length)
{
    const char* place = static_cast<const char*>(from);
    while (length > 0) {
        long count = raw_call(SYS_write, fd, reinterpret_cast<long>(place), static_cast<long>(length));
        if (count <= 0)
            return false;
        place += count;
        length -= static_cast<size_t>(count);
    }
    return true;
}

void raw_fail(const char* text)
{
    raw_call(SYS_write, 2, reinterpret_cast<long>(text), static_cast<long>(strlen(text)));
    raw_call(SYS_exit_group, 3);
    __builtin_unreachable();
}

// ===========================================================================
// Hashes
// ===========================================================================
uint64_t hash_bytes(uint64_t hash, const unsigned char* data, size_t length)
{
    for (size_t i = 0; i < length; ++i)
        hash = (hash ^ data[i]) * 0x100000001b3ull;
    return hash;
}

uint64_t hash_file(uint64_t hash, const std::string& path)
{
    FILE* file = fopen(path.c_str(), "rb");
    if (file == nullptr) {
        fprintf(stderr, "sim_main: cannot read %s\n", path.c_str());
        exit(2);
    }
    static unsigned char chunk[1 << 20];
    size_t count;
    while ((count = fread(chunk, 1, sizeof chunk, file)) > 0) {
        size_t words = count / 8;
        const uint64_t* word = reinterpret_cast<const uint64_t*>(chunk);
        for (size_t i = 0; i < words; ++i)
            hash = (hash ^ word[i]) * 0x100000001b3ull;
        hash = hash_bytes(hash, chunk + words * 8, count - words * 8);
    }
    fclose(file);
    return hash_bytes(hash, reinterpret_cast<const unsigned char*>(path.data()), path.size());
}

// Every input of the run folder that the testbench reads
uint64_t hash_inputs(const std::string& folder)
{
    uint64_t hash = 0xcbf29ce484222325ull;
    DIR* listing = opendir(folder.c_str());
    if (listing == nullptr) {
        fprintf(stderr, "sim_main: cannot list %s\n", folder.c_str());
        exit(2);
    }
    std::string names[64];
    int count = 0;
    while (dirent* entry = readdir(listing)) {
        std::string name = entry->d_name;
        bool frames = name.rfind("frames", 0) == 0 && name.size() > 4 && name.substr(name.size() - 4) == ".txt";
        if ((frames || name == "take.hex") && count < 64)
            names[count++] = name;
    }
    closedir(listing);
    std::sort(names, names + count);
    for (int i = 0; i < count; ++i)
        hash = hash_file(hash, folder + "/" + names[i]);
    return hash;
}

// Read-only and executable mappings of files, which must sit where they sat
uint64_t hash_layout()
{
    uint64_t hash = 0xcbf29ce484222325ull;
    FILE* maps = fopen("/proc/self/maps", "r");
    char line[4096];
    while (maps != nullptr && fgets(line, sizeof line, maps) != nullptr) {
        unsigned long start, end;
        char permissions[8] = {0};
        if (sscanf(line, "%lx-%lx %7s", &start, &end, permissions) != 3)
            continue;
        const char* name = strchr(line, '/');
        if (permissions[1] == 'w' || name == nullptr)
            continue;
        hash = hash_bytes(hash, reinterpret_cast<const unsigned char*>(&start), sizeof start);
        hash = hash_bytes(hash, reinterpret_cast<const unsigned char*>(name), strlen(name));
    }
    if (maps != nullptr)
        fclose(maps);
    return hash;
}

// ===========================================================================
// Save
// ===========================================================================
size_t collect_files()
{
    size_t count = 0;
    for (int fd = 3; fd < IMAGE_FD && count < AREA_FILES; ++fd) {
        int flags = fcntl(fd, F_GETFL);
        if (flags < 0)
            continue;
        FileRecord& record = area->files[count];
        char link[64];
        snprintf(link, sizeof link, "/proc/self/fd/%d", fd);
        ssize_t length = readlink(link, record.path, sizeof record.path - 1);
        struct stat status;
        if (length <= 0 || fstat(fd, &status) != 0 || !S_ISREG(status.st_mode))
            continue;
        record.path[length] = '\0';
        record.fd     = fd;
        record.flags  = flags;
        record.offset = static_cast<uint64_t>(lseek(fd, 0, SEEK_CUR));
        ++count;
    }
    return count;
}

bool skip_mapping(uintptr_t start, const char* name)
{
    if (start == AREA_BASE)
        return true;
    return strstr(name, "[vvar") != nullptr || strstr(name, "[vdso]") != nullptr ||
           strstr(name, "[vsyscall]") != nullptr;
}

// Returns true in the process that was restored from the image
__attribute__((noinline)) bool save_image(const std::string& path, uint64_t sim_time)
{
    fflush(nullptr);
    Header& header = area->header;
    memcpy(header.magic, "IWAKICKP", 8);
    header.version     = VERSION;
    header.exe_hash    = exe_hash_value;
    header.input_hash  = input_hash_value;
    header.layout_hash = hash_layout();
    header.files       = collect_files();
    header.sim_time    = sim_time;
    saved_run_seconds  = run_base + steady_now() - run_anchor;
    header.run_seconds = saved_run_seconds;
    std::string temporary = path + ".new";
    snprintf(area->image_path, sizeof area->image_path, "%s", temporary.c_str());
    header.brk = reinterpret_cast<uint64_t>(sbrk(0));

    if (__builtin_setjmp(jump_buffer)) {
        run_base   = saved_run_seconds;
        run_anchor = steady_now();
        return true;
    }

    // No heap use from here to the rename, so the image is one state
    int fd = static_cast<int>(raw_call(SYS_open, reinterpret_cast<long>(area->image_path),
                                       O_WRONLY | O_CREAT | O_TRUNC, 0644));
    if (fd < 0)
        return false;
    bool good = raw_write_all(fd, &header, sizeof header) &&
                raw_write_all(fd, area->files, sizeof(FileRecord) * header.files);

    int maps = static_cast<int>(raw_call(SYS_open, reinterpret_cast<long>("/proc/self/maps"), O_RDONLY));
    size_t text_length = 0;
    size_t text_room   = AREA_BUFFER / 2;
    long count;
    while (maps >= 0 && (count = raw_call(SYS_read, maps, reinterpret_cast<long>(area->buffer + text_length),
                                          static_cast<long>(text_room - 1 - text_length))) > 0)
        text_length += static_cast<size_t>(count);
    if (maps >= 0)
        raw_call(SYS_close, maps);
    area->buffer[text_length] = '\0';
    unsigned char* page_map = reinterpret_cast<unsigned char*>(area->buffer + text_room);

    char* line = area->buffer;
    while (good && *line != '\0') {
        char* next = strchr(line, '\n');
        if (next != nullptr)
            *next = '\0';
        unsigned long start = strtoul(line, &line, 16);
        unsigned long end   = strtoul(line + 1, &line, 16);
        char read_flag = line[1], write_flag = line[2], exec_flag = line[3], share_flag = line[4];
        if (write_flag == 'w' && share_flag == 'p' && !skip_mapping(start, line)) {
            RegionRecord region{start, end, 0, strstr(line, "[heap]") != nullptr};
            region.prot = (read_flag == 'r' ? PROT_READ : 0) | PROT_WRITE | (exec_flag == 'x' ? PROT_EXEC : 0);
            size_t pages = (end - start) / PAGE;
            if (pages > text_room)
                good = false;
            for (size_t i = 0; good && i < pages; ++i) {
                const uint64_t* word = reinterpret_cast<const uint64_t*>(start + i * PAGE);
                uint64_t any = 0;
                for (size_t j = 0; j < PAGE / 8; ++j)
                    any |= word[j];
                page_map[i] = any != 0;
            }
            good = good && raw_write_all(fd, &region, sizeof region) && raw_write_all(fd, page_map, pages);
            for (size_t i = 0; good && i < pages;) {
                size_t run = 0;
                while (i + run < pages && page_map[i + run])
                    ++run;
                if (run > 0)
                    good = raw_write_all(fd, reinterpret_cast<const void*>(start + i * PAGE), run * PAGE);
                i += run > 0 ? run : 1;
            }
        }
        line = next != nullptr ? next + 1 : line + strlen(line);
    }

    RegionRecord last{0, 0, 0, 0};
    good = good && raw_write_all(fd, &last, sizeof last);
    good = good && raw_call(SYS_fsync, fd) == 0;
    raw_call(SYS_close, fd);
    if (good)
        good = rename(temporary.c_str(), path.c_str()) == 0;
    return false;
}

// ===========================================================================
// Restore
// ===========================================================================
// Runs on the stack of the restore area. The mappings are replaced one by
// one from the image, then the files are opened again at their saved
// offsets and cut there, and control returns into save_image.
__attribute__((noreturn, noinline)) void restore_body()
{
    Header header;
    if (!raw_read_all(IMAGE_FD, &header, sizeof header) ||
        !raw_read_all(IMAGE_FD, area->files, sizeof(FileRecord) * header.files))
        raw_fail("sim_main: short checkpoint\n");

    long now = raw_call(SYS_brk, 0);
    if (static_cast<uint64_t>(now) != header.brk && static_cast<uint64_t>(raw_call(SYS_brk, header.brk)) != header.brk)
        raw_fail("sim_main: cannot set the program break\n");

    unsigned char* page_map = reinterpret_cast<unsigned char*>(area->buffer);
    for (;;) {
        RegionRecord region;
        if (!raw_read_all(IMAGE_FD, &region, sizeof region))
            raw_fail("sim_main: short checkpoint\n");
        if (region.start == 0 && region.end == 0)
            break;
        size_t pages  = (region.end - region.start) / PAGE;
        size_t length = region.end - region.start;
        if (pages > AREA_BUFFER || !raw_read_all(IMAGE_FD, page_map, pages))
            raw_fail("sim_main: bad region in checkpoint\n");
        if (region.heap) {
            void* place = reinterpret_cast<void*>(region.start);
            size_t count = length;
            __asm__ volatile("rep stosb" : "+D"(place), "+c"(count) : "a"(0) : "memory");
        } else {
            long mapped = raw_call(SYS_mmap, static_cast<long>(region.start), static_cast<long>(length),
                                   PROT_READ | PROT_WRITE, MAP_PRIVATE | MAP_ANONYMOUS | MAP_FIXED, -1, 0);
            if (static_cast<uint64_t>(mapped) != region.start)
                raw_fail("sim_main: cannot map a region of the checkpoint\n");
        }
        for (size_t i = 0; i < pages;) {
            size_t run = 0;
            while (i + run < pages && page_map[i + run])
                ++run;
            if (run > 0 && !raw_read_all(IMAGE_FD, reinterpret_cast<void*>(region.start + i * PAGE), run * PAGE))
                raw_fail("sim_main: short checkpoint\n");
            i += run > 0 ? run : 1;
        }
        raw_call(SYS_mprotect, static_cast<long>(region.start), static_cast<long>(length), region.prot);
    }

    for (uint64_t i = 0; i < header.files; ++i) {
        const FileRecord& record = area->files[i];
        int flags = record.flags & ~(O_CREAT | O_TRUNC | O_EXCL);
        long fd = raw_call(SYS_open, reinterpret_cast<long>(record.path), flags);
        if (fd < 0)
            raw_fail("sim_main: cannot open a file of the checkpoint\n");
        if (fd != record.fd) {
            raw_call(SYS_dup2, fd, record.fd);
            raw_call(SYS_close, fd);
        }
        if ((record.flags & O_ACCMODE) != O_RDONLY)
            raw_call(SYS_ftruncate, record.fd, static_cast<long>(record.offset));
        raw_call(SYS_lseek, record.fd, static_cast<long>(record.offset), SEEK_SET);
    }
    raw_call(SYS_close, IMAGE_FD);
    __builtin_longjmp(jump_buffer, 1);
}

// Checks the image against this binary and its inputs, then hands over to
// restore_body. Returns only when the image is refused.
void restore_image(const std::string& path)
{
    FILE* image = fopen(path.c_str(), "rb");
    Header header;
    if (image == nullptr || fread(&header, sizeof header, 1, image) != 1) {
        fprintf(stderr, "sim_main: cannot read checkpoint %s\n", path.c_str());
        exit(2);
    }
    fclose(image);
    const char* refusal = nullptr;
    if (memcmp(header.magic, "IWAKICKP", 8) != 0 || header.version != VERSION)
        refusal = "it is not a checkpoint of this format";
    else if (header.exe_hash != exe_hash_value)
        refusal = "it was written by another binary";
    else if (header.input_hash != input_hash_value)
        refusal = "the inputs of the run folder have changed";
    else if (header.layout_hash != hash_layout())
        refusal = "the libraries are mapped elsewhere";
    if (refusal != nullptr) {
        fprintf(stderr, "sim_main: checkpoint %s refused, %s\n", path.c_str(), refusal);
        exit(2);
    }
    fprintf(stderr, "sim_main: resuming from %s at %.6f ms, %.0f s of run time\n", path.c_str(),
            header.sim_time * 1e-9, header.run_seconds);
    fflush(nullptr);

    int fd = open(path.c_str(), O_RDONLY);
    if (fd < 0 || dup2(fd, IMAGE_FD) != IMAGE_FD) {
        fprintf(stderr, "sim_main: cannot open checkpoint %s\n", path.c_str());
        exit(2);
    }
    close(fd);
    void* top = area->stack + AREA_STACK - 64;
    __asm__ volatile("mov %0, %%rsp\n\tcall *%1" : : "r"(top), "r"(&restore_body) : "memory");
    __builtin_unreachable();
}

void on_signal(int)
{
    stop_requested = 1;
}

std::string plusarg(int argc, char** argv, const char* name)
{
    std::string prefix = std::string("+") + name + "=";
    for (int i = 1; i < argc; ++i)
        if (strncmp(argv[i], prefix.c_str(), prefix.size()) == 0)
            return argv[i] + prefix.size();
    return "";
}

}  // namespace

extern "C" double wall_seconds()
{
    return run_base + steady_now() - run_anchor;
}

// ===========================================================================
// Main loop
// ===========================================================================
int main(int argc, char** argv, char**)
{
    // Run again with a fixed layout, which an image needs
    if (!(personality(0xffffffff) & ADDR_NO_RANDOMIZE)) {
        personality(ADDR_NO_RANDOMIZE);
        execv("/proc/self/exe", argv);
        perror("sim_main: execv");
        return 2;
    }

    void* mapped = mmap(reinterpret_cast<void*>(AREA_BASE), sizeof(Area), PROT_READ | PROT_WRITE,
                        MAP_PRIVATE | MAP_ANONYMOUS | MAP_FIXED_NOREPLACE, -1, 0);
    if (mapped != reinterpret_cast<void*>(AREA_BASE)) {
        fprintf(stderr, "sim_main: cannot map the restore area\n");
        return 2;
    }
    area = static_cast<Area*>(mapped);
    run_anchor = steady_now();

    std::string folder     = plusarg(argc, argv, "dir");
    std::string checkpoint = plusarg(argc, argv, "checkpoint");
    std::string interval   = plusarg(argc, argv, "checkpoint_s");
    std::string resume     = plusarg(argc, argv, "resume");
    double every_s = interval.empty() ? 300.0 : atof(interval.c_str());
    if (!checkpoint.empty() || !resume.empty()) {
        exe_hash_value   = hash_file(0xcbf29ce484222325ull, "/proc/self/exe");
        input_hash_value = hash_inputs(folder.empty() ? "." : folder);
    }
    if (SIM_THREADS > 1 && (!checkpoint.empty() || !resume.empty())) {
        fprintf(stderr, "sim_main: checkpoints need a build with one thread\n");
        return 2;
    }
    if (!resume.empty())
        restore_image(resume);

    // A context with more threads than the model starts workers, which an
    // image cannot hold
    Verilated::debug(0);
    const std::unique_ptr<VerilatedContext> contextp{new VerilatedContext};
    contextp->threads(SIM_THREADS);
    contextp->commandArgs(argc, argv);
    const std::unique_ptr<Vtb_full> topp{new Vtb_full{contextp.get(), ""}};

    signal(SIGTERM, on_signal);
    signal(SIGINT, on_signal);
    double next_save = steady_now() + every_s;
    uint64_t steps = 0;

    while (VL_LIKELY(!contextp->gotFinish())) {
        topp->eval();
        if (!topp->eventsPending())
            break;
        contextp->time(topp->nextTimeSlot());

        if ((++steps & 0xfff) != 0 || checkpoint.empty())
            continue;
        if (stop_requested || steady_now() >= next_save) {
            bool resumed = save_image(checkpoint, contextp->time());
            if (resumed) {
                signal(SIGTERM, on_signal);
                signal(SIGINT, on_signal);
                stop_requested = 0;
                fprintf(stderr, "sim_main: resumed at %.6f ms\n", contextp->time() * 1e-9);
            } else if (stop_requested) {
                fprintf(stderr, "sim_main: checkpoint written at %.6f ms, stopping\n", contextp->time() * 1e-9);
                return 4;
            }
            next_save = steady_now() + every_s;
        }
    }

    if (VL_LIKELY(!contextp->gotFinish()))
        fprintf(stderr, "sim_main: no events left before $finish\n");
    topp->final();
    return 0;
}
